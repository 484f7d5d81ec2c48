// ============================================================================
// tdf_top.v  TDISP security filter top level
// ============================================================================

module tdf_top (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          ingress_valid,
  input  wire [159:0]  ingress_header,
  output wire          ingress_ready,

  output wire          egress_valid,
  output wire [159:0]  egress_header,
  output wire [31:0]   egress_reject,
  input  wire          egress_ready,

  output wire          fill_req_valid,
  output wire [63:0]   fill_req_data,
  input  wire          fill_req_ready,
  input  wire          fill_rsp_valid,
  input  wire [6:0]    fill_rsp_tag,
  input  wire          fill_rsp_error,
  input  wire [255:0]  fill_rsp_data,

  input  wire          scan_en,
  input  wire [19:0]   scan_in,
  output wire [19:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  wire reset_ahead_n;
  wire reset_n;

  tdf_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_ahead_n (reset_ahead_n),
    .reset_n       (reset_n)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  wire         init_done;
  wire         slices_ready;
  wire         stage1_valid;
  wire [159:0] stage1_header;
  wire         stage1_take;

  tdf_top_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .enable         (init_done & slices_ready & reset_ahead_n),
    .ingress_valid  (ingress_valid),
    .ingress_header (ingress_header),
    .ingress_ready  (ingress_ready),
    .stage1_valid   (stage1_valid),
    .stage1_header  (stage1_header),
    .stage1_take    (stage1_take)
  );

  // --------------------------------------------------------------------------
  // Context
  // --------------------------------------------------------------------------

  wire         stage4_valid;
  wire [159:0] stage4_header;
  wire [3:0]   stage4_reason;
  wire         stage4_dispatch_one;
  wire         stage4_dispatch_all;
  wire         stage4_write;
  wire [15:0]  stage4_domain;
  wire         stage4_take;
  wire         drain_ok;
  wire         tracker_busy;
  wire         egress_busy;
  wire         arm_context_double;
  wire         arm_context_single;
  wire         arm_header_double;
  wire         arm_header_single;

  tdf_top_context u_context (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .stage1_valid        (stage1_valid),
    .stage1_header       (stage1_header),
    .stage1_take         (stage1_take),
    .stage4_valid        (stage4_valid),
    .stage4_header       (stage4_header),
    .stage4_reason_out   (stage4_reason),
    .stage4_dispatch_one (stage4_dispatch_one),
    .stage4_dispatch_all (stage4_dispatch_all),
    .stage4_write        (stage4_write),
    .stage4_domain       (stage4_domain),
    .drain_ok            (drain_ok),
    .stage4_take         (stage4_take),
    .drain_busy          (tracker_busy | egress_busy),
    .arm_double          (arm_context_double),
    .arm_single          (arm_context_single),
    .init_done           (init_done)
  );

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  wire         tracker_free;
  wire [5:0]   tail_entry;
  wire [3:0]   dispatch_credit;
  wire [3:0]   dispatch_valid;
  wire [267:0] dispatch_data;

  tdf_top_dispatch u_dispatch (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .stage4_valid        (stage4_valid),
    .stage4_opcode       (stage4_header[3:0]),
    .stage4_page         (stage4_header[79:40]),
    .stage4_argument     (stage4_header[82:80]),
    .stage4_dispatch_one (stage4_dispatch_one),
    .stage4_dispatch_all (stage4_dispatch_all),
    .stage4_write        (stage4_write),
    .stage4_domain       (stage4_domain),
    .drain_ok            (drain_ok),
    .stage4_take         (stage4_take),
    .tracker_free        (tracker_free),
    .tail_entry          (tail_entry),
    .dispatch_credit     (dispatch_credit),
    .dispatch_valid      (dispatch_valid),
    .dispatch_data       (dispatch_data),
    .slices_ready        (slices_ready)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  wire [3:0]   verdict_valid;
  wire [39:0]  verdict_data;
  wire [1:0]   egress_count;
  wire         retire_valid;
  wire [159:0] retire_header;
  wire [3:0]   retire_reason;

  wire [3:0] allocate_pending = stage4_dispatch_all ? 4'b1111
                              : stage4_dispatch_one ? 4'b0001 << stage4_header[41:40]
                              :                       4'b0000;

  tdf_top_tracker u_tracker (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .allocate         (stage4_take),
    .allocate_header  (stage4_header),
    .allocate_reason  (stage4_reason),
    .allocate_pending (allocate_pending),
    .tracker_free     (tracker_free),
    .tail_entry       (tail_entry),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .drain_stream     (stage4_header[11:4]),
    .drain_busy       (tracker_busy),
    .arm_double       (arm_header_double),
    .arm_single       (arm_header_single),
    .egress_count     (egress_count),
    .retire_valid     (retire_valid),
    .retire_header    (retire_header),
    .retire_reason    (retire_reason)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  tdf_top_egress u_egress (
    .clk                (clk),
    .reset_ahead_n      (reset_ahead_n),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .retire_valid       (retire_valid),
    .retire_header      (retire_header),
    .retire_reason      (retire_reason),
    .egress_count       (egress_count),
    .egress_valid       (egress_valid),
    .egress_header      (egress_header),
    .egress_reject      (egress_reject),
    .egress_ready       (egress_ready),
    .drain_stream       (stage4_header[11:4]),
    .drain_busy         (egress_busy),
    .arm_context_double (arm_context_double),
    .arm_context_single (arm_context_single),
    .arm_header_double  (arm_header_double),
    .arm_header_single  (arm_header_single)
  );

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  wire [3:0]   slice_request_valid;
  wire [167:0] slice_request_data;
  wire [3:0]   slice_request_credit;
  wire [3:0]   slice_response_valid;
  wire [4:0]   slice_response_tag;
  wire         slice_response_error;
  wire [255:0] slice_response_data;

  tdf_top_fill u_fill (
    .clk                  (clk),
    .reset_ahead_n        (reset_ahead_n),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .slice_request_valid  (slice_request_valid),
    .slice_request_data   (slice_request_data),
    .slice_request_credit (slice_request_credit),
    .slice_response_valid (slice_response_valid),
    .slice_response_tag   (slice_response_tag),
    .slice_response_error (slice_response_error),
    .slice_response_data  (slice_response_data),
    .fill_req_valid       (fill_req_valid),
    .fill_req_data        (fill_req_data),
    .fill_req_ready       (fill_req_ready),
    .fill_rsp_valid       (fill_rsp_valid),
    .fill_rsp_tag         (fill_rsp_tag),
    .fill_rsp_error       (fill_rsp_error),
    .fill_rsp_data        (fill_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Spine chains 0 to 3 are tied low until scan stitching.
  wire [3:0] unused_scan_in = scan_in[3:0];

  assign scan_out[3:0] = 4'b0;

  tdf_slice u_slice0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .dispatch_valid  (dispatch_valid[0]),
    .dispatch_data   (dispatch_data[66:0]),
    .dispatch_credit (dispatch_credit[0]),
    .verdict_valid   (verdict_valid[0]),
    .verdict_data    (verdict_data[9:0]),
    .fill_req_valid  (slice_request_valid[0]),
    .fill_req_data   (slice_request_data[41:0]),
    .fill_req_credit (slice_request_credit[0]),
    .fill_rsp_valid  (slice_response_valid[0]),
    .fill_rsp_tag    (slice_response_tag),
    .fill_rsp_error  (slice_response_error),
    .fill_rsp_data   (slice_response_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  tdf_slice u_slice1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .dispatch_valid  (dispatch_valid[1]),
    .dispatch_data   (dispatch_data[133:67]),
    .dispatch_credit (dispatch_credit[1]),
    .verdict_valid   (verdict_valid[1]),
    .verdict_data    (verdict_data[19:10]),
    .fill_req_valid  (slice_request_valid[1]),
    .fill_req_data   (slice_request_data[83:42]),
    .fill_req_credit (slice_request_credit[1]),
    .fill_rsp_valid  (slice_response_valid[1]),
    .fill_rsp_tag    (slice_response_tag),
    .fill_rsp_error  (slice_response_error),
    .fill_rsp_data   (slice_response_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  tdf_slice u_slice2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .dispatch_valid  (dispatch_valid[2]),
    .dispatch_data   (dispatch_data[200:134]),
    .dispatch_credit (dispatch_credit[2]),
    .verdict_valid   (verdict_valid[2]),
    .verdict_data    (verdict_data[29:20]),
    .fill_req_valid  (slice_request_valid[2]),
    .fill_req_data   (slice_request_data[125:84]),
    .fill_req_credit (slice_request_credit[2]),
    .fill_rsp_valid  (slice_response_valid[2]),
    .fill_rsp_tag    (slice_response_tag),
    .fill_rsp_error  (slice_response_error),
    .fill_rsp_data   (slice_response_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  tdf_slice u_slice3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .dispatch_valid  (dispatch_valid[3]),
    .dispatch_data   (dispatch_data[267:201]),
    .dispatch_credit (dispatch_credit[3]),
    .verdict_valid   (verdict_valid[3]),
    .verdict_data    (verdict_data[39:30]),
    .fill_req_valid  (slice_request_valid[3]),
    .fill_req_data   (slice_request_data[167:126]),
    .fill_req_credit (slice_request_credit[3]),
    .fill_rsp_valid  (slice_response_valid[3]),
    .fill_rsp_tag    (slice_response_tag),
    .fill_rsp_error  (slice_response_error),
    .fill_rsp_data   (slice_response_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

endmodule
