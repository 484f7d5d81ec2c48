// ============================================================================
// tdf_xcheck_tb.v  Four-state check of tdf_top outputs after reset
// ============================================================================
`timescale 1ns/1ps

module tdf_xcheck_tb;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================
  reg          clk;
  reg          rst_n;
  reg          ingress_valid;
  reg  [159:0] ingress_header;
  wire         ingress_ready;
  wire         egress_valid;
  wire [159:0] egress_header;
  wire [31:0]  egress_reject;
  reg          egress_ready;
  wire         fill_req_valid;
  wire [63:0]  fill_req_data;
  reg          fill_req_ready;
  reg          fill_rsp_valid;
  reg  [6:0]   fill_rsp_tag;
  reg          fill_rsp_error;
  reg  [255:0] fill_rsp_data;
  wire [19:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  tdf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_header (ingress_header),
    .ingress_ready  (ingress_ready),
    .egress_valid   (egress_valid),
    .egress_header  (egress_header),
    .egress_reject  (egress_reject),
    .egress_ready   (egress_ready),
    .fill_req_valid (fill_req_valid),
    .fill_req_data  (fill_req_data),
    .fill_req_ready (fill_req_ready),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_tag   (fill_rsp_tag),
    .fill_rsp_error (fill_rsp_error),
    .fill_rsp_data  (fill_rsp_data),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam [15:0] DOMAIN = 16'h1A2B;

  integer    cycle;
  integer    release_cycle;
  integer    sent;
  integer    received;
  integer    failures;
  reg [39:0] page;

  // Ownership entry returned for every page
  wire [31:0] entry = {6'h00, 6'h3F, 2'b00, 1'b1, 1'b1, DOMAIN};

  // Fill responses wait in a small delay line, one tag each
  reg [6:0]  fill_tag   [0:127];
  integer    fill_due   [0:127];
  integer    fill_count;
  integer    slot;
  integer    i;

  task send;
    input [159:0] header;
    begin
      @(negedge clk);
      ingress_valid = 1'b1;
      ingress_header = header;
      @(posedge clk);
      while (ingress_ready !== 1'b1 && cycle < release_cycle + 3000)
        @(posedge clk);
      if (ingress_ready === 1'b1)
        sent = sent + 1;
      @(negedge clk);
      ingress_valid = 1'b0;
    end
  endtask

  function [159:0] request;
    input [3:0]  opcode;
    input [39:0] target;
    begin
      request = 160'd0;
      request[3:0] = opcode;
      request[27:12] = 16'h0042;
      request[79:40] = target;
    end
  endfunction

  initial begin
    rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_header = 160'd0;
    egress_ready = 1'b1;
    fill_req_ready = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_tag = 7'd0;
    fill_rsp_error = 1'b0;
    fill_rsp_data = 256'd0;
    sent = 0;
    received = 0;
    failures = 0;
    fill_count = 0;
    release_cycle = 1000000;

`ifdef XCHECK_NO_RESET
    rst_n = 1'b1;
    release_cycle = 0;
`else
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
`endif

    // Initialization, with a bound
    while (ingress_ready !== 1'b1 && cycle < release_cycle + 600)
      @(posedge clk);

    // Context of stream 0, then hits and misses
    ingress_header = 160'd0;
    ingress_header[3:0] = 4'd8;
    ingress_header[136:80] = {6'h3F, 16'hFFFF, 16'h0000, DOMAIN, 2'd2, 1'b1};
    send(ingress_header);
    for (i = 0; i < 24; i = i + 1) begin
      page = {29'h0000123, 1'b0, 8'(i * 9), 2'(i)};
      send(request(4'(i % 6), page));
      send(request(4'd0, page));
    end
    send(request(4'd10, page));
    send(request(4'd0, page));
    send(request(4'd15, page));

    // Drain
    while (received < sent && cycle < release_cycle + 3000)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (received != sent || sent == 0)
      failures = failures + 1;
    if (failures == 0)
      $display("XCHECK PASS: %0d cycles, %0d transfers in and %0d out, no unknown output", cycle, sent, received);
    else
      $display("XCHECK FAIL: %0d unknown or missing outputs (%0d transfers in, %0d out)", failures, sent, received);
    $finish;
  end

  // ==========================================================================
  // Memory fabric
  // ==========================================================================
  always @(posedge clk) begin
    fill_rsp_valid <= 1'b0;
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      fill_tag[fill_count % 128] <= fill_req_data[43:37];
      fill_due[fill_count % 128] <= cycle + 20;
      fill_count <= fill_count + 1;
    end
    for (slot = 0; slot < 128; slot = slot + 1)
      if (slot < fill_count && fill_due[slot] == cycle) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_tag <= fill_tag[slot];
        fill_rsp_data <= {8{entry}};
      end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  initial
    cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > release_cycle + 3) begin
      if (^{ingress_ready, egress_valid, fill_req_valid} === 1'bx) begin
        failures = failures + 1;
        if (failures < 10)
          $display("XCHECK FAIL: control output unknown at cycle %0d (ingress_ready %b, egress_valid %b, fill_req_valid %b)",
                   cycle, ingress_ready, egress_valid, fill_req_valid);
      end
      if (egress_valid === 1'b1 && ^{egress_header, egress_reject} === 1'bx) begin
        failures = failures + 1;
        if (failures < 10)
          $display("XCHECK FAIL: egress header or report unknown at cycle %0d", cycle);
      end
      if (fill_req_valid === 1'b1 && ^fill_req_data === 1'bx) begin
        failures = failures + 1;
        if (failures < 10)
          $display("XCHECK FAIL: fill request unknown at cycle %0d", cycle);
      end
    end
    if (egress_valid === 1'b1 && egress_ready)
      received = received + 1;
  end

endmodule
