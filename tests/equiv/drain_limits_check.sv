module drain_limits_check (
  input  wire        clk,
  input  wire        reset,
  input  wire [4:0]  log2_width,
  input  wire [31:0] partial_occupied,
  input  wire [31:0] chunk_occupied,
  input  wire [1:0]  lane_valid,
  input  wire [11:0] lane_slot,
  input  wire        flush_now,
  input  wire        held,
  input  wire        held_low,
  input  wire        held_base,
  input  wire        walk_has_chunk,
  input  wire        walk_last,
  input  wire        chunk_valid,
  input  wire [77:0] chunk_entries,
  input  wire [2:0]  chunk_count,
  input  wire        flushed,
  input  wire [7:0]  check_ready,
  input  wire [7:0]  replace_busy,
  input  wire [15:0] egress_released,
  input  wire [3:0]  egress_empty,
  input  wire [3:0]  egress_parity_held,
  input  wire [3:0]  egress_ready
);

  wire        flush_request;
  wire [5:0]  walk_slot;
  wire        turn;
  wire        read_request;
  wire [7:0]  check_valid;
  wire [63:0] check_row;
  wire [15:0] check_relation;
  wire [7:0]  check_parity;
  wire [7:0]  check_urgent;
  wire        offer_parity;
  wire [30:0] base_bucket;
  wire [30:0] place_bucket;
  wire [5:0]  base_slot;
  wire        place_parity;
  wire [31:0] window_top;
  wire [5:0]  top_slot;
  wire [31:0] place_top;
  wire [5:0]  place_top_slot;
  wire        committing;
  wire [5:0]  place_slot;
  wire [31:0] base_lower;
  wire [32:0] base_upper;
  wire [31:0] place_lower;
  wire [32:0] place_upper;
  wire [30:0] proposal_bucket;
  wire [5:0]  proposal_slot;
  wire        proposal_valid;
  wire        bucket_empty_valid;
  wire [30:0] bucket_empty_index;
  wire        busy;
  wire        advancing;

  drain_unit u_drain (
    .clk                (clk),
    .reset              (reset),
    .log2_width         (log2_width),
    .partial_occupied   (partial_occupied),
    .chunk_occupied     (chunk_occupied),
    .lane_valid         (lane_valid),
    .lane_slot          (lane_slot),
    .flush_now          (flush_now),
    .held               (held),
    .held_low           (held_low),
    .held_base          (held_base),
    .walk_has_chunk     (walk_has_chunk),
    .walk_last          (walk_last),
    .chunk_valid        (chunk_valid),
    .chunk_entries      (chunk_entries),
    .chunk_count        (chunk_count),
    .flushed            (flushed),
    .check_ready        (check_ready),
    .replace_busy       (replace_busy),
    .egress_released    (egress_released),
    .egress_empty       (egress_empty),
    .egress_parity_held (egress_parity_held),
    .egress_ready       (egress_ready),
    .flush_request      (flush_request),
    .walk_slot          (walk_slot),
    .turn               (turn),
    .read_request       (read_request),
    .check_valid        (check_valid),
    .check_row          (check_row),
    .check_relation     (check_relation),
    .check_parity       (check_parity),
    .check_urgent       (check_urgent),
    .offer_parity       (offer_parity),
    .base_bucket        (base_bucket),
    .place_bucket       (place_bucket),
    .base_slot          (base_slot),
    .place_parity       (place_parity),
    .window_top         (window_top),
    .top_slot           (top_slot),
    .place_top          (place_top),
    .place_top_slot     (place_top_slot),
    .committing         (committing),
    .place_slot         (place_slot),
    .base_lower         (base_lower),
    .base_upper         (base_upper),
    .place_lower        (place_lower),
    .place_upper        (place_upper),
    .proposal_bucket    (proposal_bucket),
    .proposal_slot      (proposal_slot),
    .proposal_valid     (proposal_valid),
    .bucket_empty_valid (bucket_empty_valid),
    .bucket_empty_index (bucket_empty_index),
    .busy               (busy),
    .advancing          (advancing)
  );

  // release 1.1's limits, shifted from the base bucket in every cycle
  reg  [1:0]  cycles = 2'd0;
  wire        started = cycles == 2'd3;
  reg  [4:0]  width_before;
  reg  [31:0] expect_lower;
  reg  [32:0] expect_upper;

  always @(posedge clk) begin
    if (!started)
      cycles <= cycles + 2'd1;
    width_before <= log2_width;
    expect_lower <= {1'b0, base_bucket} << log2_width;
    expect_upper <= ({2'b0, base_bucket} + 33'd1) << log2_width;
  end

  // the width is written only before the first update, so it never changes
  // while a next base is committed
  always @(*) begin
    if (started && advancing)
      assume (log2_width == width_before);
    if (cycles < 2'd2)
      assume (reset);
    if (started && !reset) begin
      assert (advancing || base_bucket == place_bucket);
      assert (base_lower == expect_lower);
      assert (base_upper == expect_upper);
    end
  end

endmodule
