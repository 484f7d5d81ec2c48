// ============================================================================
// scan_shift_sim.v  Scan shift testbench for a stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_sim #(
  parameter integer       CHAINS  = 4,
  parameter [32*CHAINS-1:0] LENGTHS = 0
);

  localparam integer PERIOD = 10;

  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  integer length   [0:CHAINS-1];
  integer longest;
  integer chain;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = LENGTHS[32*chain +: 32];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every chain gets its own pseudo-random stream, driven at the falling edge
  // and captured at the rising one. Before each new bit goes in, scan_out
  // must show the bit driven one chain length earlier, inverted when the
  // length is odd, because every SDFH stage inverts.
  localparam integer MAX_CYCLES = 65536;

  reg  [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg  [31:0]       lfsr;
  integer           cycle;
  integer           cycles;
  integer           errors   [0:CHAINS-1];
  integer           checked  [0:CHAINS-1];
  integer           failed;
  reg               expected;

  initial begin
    lfsr = 32'hace1_5eed;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    #1;
    cycles = 2 * longest + 64;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chain lengths not given or too long (longest %0d)", longest);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[cycle] = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      scan_in = sent[cycle];
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               length[chain][0] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS: %0d chains shift through %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
