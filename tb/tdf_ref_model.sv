// ============================================================================
// tdf_ref_model.sv  Reference model of the filter egress stream
// ============================================================================
package tdf_ref_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================
  localparam bit [3:0] OP_MEM_RD     = 4'd0;
  localparam bit [3:0] OP_MEM_WR     = 4'd1;
  localparam bit [3:0] OP_ATOMIC     = 4'd2;
  localparam bit [3:0] OP_ATS_REQ    = 4'd3;
  localparam bit [3:0] OP_PAGE_REQ   = 4'd4;
  localparam bit [3:0] OP_DMWR       = 4'd5;
  localparam bit [3:0] OP_CTX_WRITE  = 4'd8;
  localparam bit [3:0] OP_LOCK_SET   = 4'd9;
  localparam bit [3:0] OP_PAGE_INV   = 4'd10;
  localparam bit [3:0] OP_ERR_INJECT = 4'd11;

  localparam bit [1:0] LOCK_UNLOCKED = 2'd0;
  localparam bit [1:0] LOCK_LOCKED   = 2'd1;
  localparam bit [1:0] LOCK_RUN      = 2'd2;
  localparam bit [1:0] LOCK_ERROR    = 2'd3;

  localparam int REASON_OPCODE     = 1;
  localparam int REASON_INVALID    = 2;
  localparam int REASON_NOT_RUN    = 3;
  localparam int REASON_TYPE       = 4;
  localparam int REASON_REQUESTER  = 5;
  localparam int REASON_CONTEXT    = 6;
  localparam int REASON_UNASSIGNED = 7;
  localparam int REASON_UNVALIDATE = 8;
  localparam int REASON_DOMAIN     = 9;
  localparam int REASON_PERMISSION = 10;
  localparam int REASON_FILL       = 11;
  localparam int REASON_TRACKER    = 12;
  localparam int REASON_LOCKED     = 13;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  function automatic bit [3:0] header_opcode(bit [159:0] header);
    return header[3:0];
  endfunction

  function automatic bit [7:0] header_stream(bit [159:0] header);
    return header[11:4];
  endfunction

  function automatic bit [15:0] header_requester(bit [159:0] header);
    return header[27:12];
  endfunction

  function automatic bit [39:0] header_page(bit [159:0] header);
    return header[79:40];
  endfunction

  function automatic bit is_request(bit [3:0] opcode);
    return opcode <= OP_DMWR;
  endfunction

  function automatic bit is_configuration(bit [3:0] opcode);
    return opcode >= OP_CTX_WRITE && opcode <= OP_ERR_INJECT;
  endfunction

  function automatic bit [31:0] report_fields(bit [159:0] header);
    bit [31:0] report;
    report = '0;
    report[7:6] = header[41:40];
    report[15:8] = header[11:4];
    report[31:16] = header[27:12];
    return report;
  endfunction

  // Invalidation coverage of a page and of a table line
  function automatic bit covers_page(bit [39:0] target, bit [1:0] size, bit [39:0] page);
    case (size)
      2'd0:    return target == page;
      2'd1:    return target[39:9] == page[39:9];
      2'd2:    return target[39:18] == page[39:18];
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit covers_line(bit [39:0] target, bit [1:0] size, bit [36:0] line);
    case (size)
      2'd0:    return target[39:3] == line;
      2'd1:    return target[39:9] == line[36:6];
      2'd2:    return target[39:18] == line[36:15];
      default: return 1'b1;
    endcase
  endfunction

  // Mixing function for generated table contents
  function automatic bit [31:0] mix32(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // ==========================================================================
  // Transfer records
  // ==========================================================================
  typedef struct {
    bit [159:0] header;
    bit         acknowledge;
    bit [15:0]  reasons;
    bit         corrupt;
    bit         dispatched;
    bit         lock_change;
    bit [39:0]  page;
    bit [2:0]   request_type;
    bit [15:0]  domain;
    int         position;
    longint     taken_edge;
  } expected_t;

  typedef struct {
    int        position;
    bit [39:0] page;
    bit [1:0]  size;
  } invalidation_t;

  // ==========================================================================
  // Model
  // ==========================================================================
  class tdf_ref_model;

    bit [56:0]     context_word [256];
    bit            context_broken [256];
    bit [31:0]     table_override [bit [39:0]];
    bit            line_error [bit [36:0]];
    bit [31:0]     staged_entry [bit [39:0]];
    bit            touched_line [bit [36:0]];
    expected_t     pending [$];
    invalidation_t invalidations [$];

    bit [63:0] table_seed;
    bit        error_lines_on;
    int        error_line_modulus;
    bit [2:0]  arm_context_kind;
    bit        arm_header_error;
    int        next_position;
    string     fault;

    function new(bit [63:0] seed);
      table_seed = seed;
      error_lines_on = 1'b0;
      error_line_modulus = 53;
      next_position = 0;
      fault = "";
      reset_state();
    endfunction

    // Reset clears contexts, pending transfers and armed injections.
    // The table and its error lines belong to the fabric and stay.
    function void reset_state();
      for (int i = 0; i < 256; i++) begin
        context_word[i] = '0;
        context_broken[i] = 1'b0;
      end
      pending.delete();
      staged_entry.delete();
      arm_context_kind = 3'd0;
      arm_header_error = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Ownership table
    // ------------------------------------------------------------------------
    static function bit [15:0] region_domain(bit [1:0] index);
      case (index)
        2'd0:    return 16'h1A2B;
        2'd1:    return 16'h3C4D;
        2'd2:    return 16'h5E6F;
        default: return 16'h7081;
      endcase
    endfunction

    function bit [31:0] generated_entry(bit [39:0] page);
      bit [31:0] hash;
      bit [31:0] entry;
      hash = mix32({24'd0, page} ^ table_seed);
      entry[15:0] = region_domain(page[10:9]);
      entry[16] = hash[4:0] != 5'd0;
      entry[17] = hash[9:5] != 5'd0;
      entry[19:18] = hash[11:10];
      entry[25:20] = 6'h3F;
      if (hash[16:12] == 5'd0)
        entry[20 + (hash[19:17] % 6)] = 1'b0;
      if (hash[24:20] == 5'd1)
        entry[15:0] = entry[15:0] ^ 16'h0100;
      entry[31:26] = hash[31:26];
      return entry;
    endfunction

    function bit [31:0] table_entry(bit [39:0] page);
      if (table_override.exists(page))
        return table_override[page];
      return generated_entry(page);
    endfunction

    function bit fill_error(bit [36:0] line);
      bit [31:0] hash;
      if (line_error.exists(line))
        return line_error[line];
      if (!error_lines_on)
        return 1'b0;
      hash = mix32({27'd0, line} ^ ~table_seed);
      return (hash % error_line_modulus) == 0;
    endfunction

    // Defines the entry of a page that no request has touched yet
    function void define_entry(bit [39:0] page, bit [31:0] entry);
      if (touched_line.exists(page[39:3]))
        fault = $sformatf("bench: define_entry on touched line of page %h", page);
      table_override[page] = entry;
    endfunction

    // Sets the fill error of a line with no request pending on it
    function void set_line_error(bit [36:0] line, bit value);
      foreach (pending[i])
        if (pending[i].dispatched && pending[i].page[39:3] == line)
          fault = $sformatf("bench: line error changed under pending line %h", line);
      line_error[line] = value;
    endfunction

    // Changes a page's entry at the next PAGE_INV taken at ingress
    function void stage_entry(bit [39:0] page, bit [31:0] entry);
      staged_entry[page] = entry;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    function int context_reason(bit [7:0] stream, bit [15:0] requester, bit [2:0] request_type);
      bit [56:0] word;
      word = context_word[stream];
      if (context_broken[stream])
        return REASON_CONTEXT;
      if (!word[0])
        return REASON_INVALID;
      if (word[2:1] != LOCK_RUN)
        return REASON_NOT_RUN;
      if (!word[51 + request_type])
        return REASON_TYPE;
      if (requester < word[34:19] || requester > word[50:35])
        return REASON_REQUESTER;
      return 0;
    endfunction

    function int entry_reason(bit [31:0] entry, bit [2:0] request_type, bit [15:0] domain);
      if (!entry[16])
        return REASON_UNASSIGNED;
      if (!entry[17])
        return REASON_UNVALIDATE;
      if (entry[15:0] != domain)
        return REASON_DOMAIN;
      if (!entry[20 + request_type])
        return REASON_PERMISSION;
      return 0;
    endfunction

    function int page_reason(bit [39:0] page, bit [2:0] request_type, bit [15:0] domain);
      if (fill_error(page[39:3]))
        return REASON_FILL;
      return entry_reason(table_entry(page), request_type, domain);
    endfunction

    // A CTX_WRITE to a clean, valid context in CONFIG_LOCKED or RUN is
    // refused. Every other context can be rewritten, a broken one included.
    function bit context_locked(bit [7:0] stream);
      bit [56:0] word;
      word = context_word[stream];
      if (context_broken[stream] || !word[0])
        return 1'b0;
      return word[2:1] == LOCK_LOCKED || word[2:1] == LOCK_RUN;
    endfunction

    // A context write that takes effect uses up the armed injection. Only
    // the double-bit kind shows at the ports.
    function void write_context(bit [7:0] stream, bit [56:0] word);
      context_word[stream] = word;
      context_broken[stream] = arm_context_kind == 3'd4;
      arm_context_kind = 3'd0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress transfer
    // ------------------------------------------------------------------------
    function void accept(bit [159:0] header, longint edge_index);
      expected_t item;
      bit [3:0]  opcode;
      bit [7:0]  stream;
      int        reason;

      opcode = header_opcode(header);
      stream = header_stream(header);
      item.header = header;
      item.acknowledge = is_configuration(opcode);
      item.corrupt = 1'b0;
      item.dispatched = 1'b0;
      item.lock_change = 1'b0;
      item.page = header_page(header);
      item.request_type = opcode[2:0];
      item.domain = context_word[stream][18:3];
      item.position = next_position;
      item.taken_edge = edge_index;
      next_position++;
      reason = 0;

      if (is_request(opcode)) begin
        reason = context_reason(stream, header_requester(header), opcode[2:0]);
        if (reason == 0) begin
          item.dispatched = 1'b1;
          touched_line[item.page[39:3]] = 1'b1;
          reason = page_reason(item.page, item.request_type, item.domain);
        end
      end else if (opcode == OP_CTX_WRITE) begin
        item.lock_change = 1'b1;
        if (context_locked(stream))
          reason = REASON_LOCKED;
        else
          write_context(stream, header[136:80]);
      end else if (opcode == OP_LOCK_SET) begin
        if (context_broken[stream]) begin
          reason = REASON_CONTEXT;
        end else begin
          item.lock_change = 1'b1;
          write_context(stream, {context_word[stream][56:3], header[81:80], context_word[stream][0]});
        end
      end else if (opcode == OP_PAGE_INV) begin
        apply_invalidation(item.page, header[81:80], item.position);
      end else if (opcode == OP_ERR_INJECT) begin
        case (header[82:80])
          3'd0:    reason = REASON_OPCODE;
          3'd4:    arm_context_kind = 3'd4;
          3'd5:    arm_context_kind = 3'd5;
          3'd6:    arm_header_error = 1'b1;
          default: ;
        endcase
      end else begin
        reason = REASON_OPCODE;
      end

      item.reasons = 16'd1 << reason;
      if (arm_header_error && !(opcode == OP_ERR_INJECT && header[82:80] == 3'd6)) begin
        item.reasons = 16'd1 << REASON_TRACKER;
        item.corrupt = 1'b1;
        arm_header_error = 1'b0;
      end
      pending.push_back(item);
    endfunction

    // Staged entries take effect here. Older requests of a changed page may
    // take either entry, because their fill can be read on either side.
    function void apply_invalidation(bit [39:0] target, bit [1:0] size, int position);
      invalidation_t record;
      record.position = position;
      record.page = target;
      record.size = size;
      invalidations.push_back(record);
      foreach (staged_entry[page]) begin
        if (!covers_page(target, size, page))
          fault = $sformatf("bench: staged page %h outside invalidation %h size %0d", page, target, size);
        table_override[page] = staged_entry[page];
        foreach (pending[i])
          if (pending[i].dispatched && pending[i].page == page)
            pending[i].reasons |= 16'd1 << page_reason(page, pending[i].request_type, pending[i].domain);
      end
      staged_entry.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Egress transfer
    // ------------------------------------------------------------------------
    function bit check_egress(bit [159:0] header, bit [31:0] report, longint edge_index,
                              output string message, output longint latency);
      expected_t item;
      int        reason;
      bit [31:0] fields;
      bit [31:0] sent_fields;
      bit        good;

      message = "";
      latency = 0;
      if (pending.size() == 0) begin
        message = $sformatf("egress transfer with none pending: header %h report %h", header, report);
        return 1'b0;
      end
      item = pending.pop_front();
      latency = edge_index - item.taken_edge;
      reason = report[5:2];
      good = 1'b1;

      if (item.corrupt) begin
        if ($countones(header ^ item.header) > 2)
          good = 1'b0;
        fields = report_fields(header);
        sent_fields = report_fields(item.header);
        if (report[31:6] != fields[31:6] && report[31:6] != sent_fields[31:6])
          good = 1'b0;
        if (report[1] != item.acknowledge && report[1] != is_configuration(header_opcode(header)))
          good = 1'b0;
      end else begin
        if (header != item.header)
          good = 1'b0;
        fields = report_fields(item.header);
        if (report[31:6] != fields[31:6])
          good = 1'b0;
        if (report[1] != item.acknowledge)
          good = 1'b0;
      end
      if (!item.reasons[reason])
        good = 1'b0;
      if (report[0] != (reason != 0))
        good = 1'b0;

      if (!good)
        message = $sformatf("egress mismatch on transfer %0d (taken at edge %0d, opcode %0d, stream %0d, page %h): report %h, allowed reasons %b, header %s",
                            item.position, item.taken_edge, header_opcode(item.header), header_stream(item.header),
                            item.page, report, item.reasons,
                            header == item.header ? "equal" : $sformatf("%h, expected %h", header, item.header));
      return good;
    endfunction

    // ------------------------------------------------------------------------
    // Queries of the fill checks
    // ------------------------------------------------------------------------
    // Oldest pending request of a slice on a line, or -1
    function int oldest_on_line(bit [1:0] slice, bit [36:0] line);
      foreach (pending[i])
        if (pending[i].dispatched && pending[i].page[1:0] == slice && pending[i].page[39:3] == line)
          return pending[i].position;
      return -1;
    endfunction

    function bit invalidated_after(bit [36:0] line, int position);
      foreach (invalidations[i])
        if (invalidations[i].position > position && covers_line(invalidations[i].page, invalidations[i].size, line))
          return 1'b1;
      return 1'b0;
    endfunction

    // Oldest pending lock-state change ahead of a transfer that still waits
    // for an older request of its own stream, or -1
    function int lock_blocker(int position);
      foreach (pending[i]) begin
        if (pending[i].position >= position)
          break;
        if (pending[i].lock_change)
          for (int j = 0; j < i; j++)
            if (is_request(header_opcode(pending[j].header)) &&
                header_stream(pending[j].header) == header_stream(pending[i].header))
              return pending[i].position;
      end
      return -1;
    endfunction

    function bit line_pending(bit [36:0] line);
      foreach (pending[i])
        if (pending[i].dispatched && pending[i].page[39:3] == line)
          return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
