module delta_scheduler #(
  parameter BUCKET_COUNT = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  input  wire        ingress0_valid,
  output wire        ingress0_ready,
  input  wire [47:0] ingress0_data,
  input  wire        ingress1_valid,
  output wire        ingress1_ready,
  input  wire [47:0] ingress1_data,
  input  wire        ingress2_valid,
  output wire        ingress2_ready,
  input  wire [47:0] ingress2_data,
  input  wire        ingress3_valid,
  output wire        ingress3_ready,
  input  wire [47:0] ingress3_data,

  output wire        egress0_valid,
  input  wire        egress0_ready,
  output wire [47:0] egress0_data,
  output wire        egress1_valid,
  input  wire        egress1_ready,
  output wire [47:0] egress1_data,
  output wire        egress2_valid,
  input  wire        egress2_ready,
  output wire [47:0] egress2_data,
  output wire        egress3_valid,
  input  wire        egress3_ready,
  output wire [47:0] egress3_data,

  output wire        bucket_empty_valid,
  output wire [30:0] bucket_empty_index,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  wire reset;
  wire preset;

  reset_synchronizer u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  reset_synchronizer u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .reset (preset)
  );

  // core state and window
  wire        initialized;
  wire [4:0]  log2_width;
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
  wire        pool_hold;

  // ingress
  wire [3:0]   ingress_ready;
  wire [3:0]   accepted;
  wire [7:0]   bank_valid;
  wire [7:0]   bank_ready;
  wire [63:0]  bank_row;
  wire [255:0] bank_distance;

  assign ingress0_ready = ingress_ready[0];
  assign ingress1_ready = ingress_ready[1];
  assign ingress2_ready = ingress_ready[2];
  assign ingress3_ready = ingress_ready[3];

  ingress_crossbar u_crossbar (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hold          (~initialized | pool_hold),
    .ingress_valid ({ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid}),
    .ingress_ready (ingress_ready),
    .ingress_data  ({ingress3_data, ingress2_data, ingress1_data, ingress0_data}),
    .accepted      (accepted),
    .bank_valid    (bank_valid),
    .bank_ready    (bank_ready),
    .bank_row      (bank_row),
    .bank_distance (bank_distance)
  );

  // vertex banks
  wire [7:0]   init_done;
  wire [7:0]   survivor_valid;
  wire [7:0]   survivor_ready;
  wire [87:0]  survivor_vertex;
  wire [47:0]  survivor_slot;
  wire [15:0]  survivor_relation;
  wire [7:0]   survivor_held;
  wire [7:0]   survivor_held_low;
  wire [7:0]   survivor_held_base;
  wire [7:0]   check_valid;
  wire [7:0]   check_ready;
  wire [63:0]  check_row;
  wire [15:0]  check_relation;
  wire [7:0]   check_parity;
  wire [7:0]   check_urgent;
  wire [7:0]   check_result_valid;
  wire [63:0]  check_result_row;
  wire [7:0]   check_result_live;
  wire [7:0]   check_result_parity;
  wire [7:0]   check_result_replace;
  wire [255:0] check_result_distance;
  wire [7:0]   write_valid;
  wire [63:0]  write_row;
  wire [7:0]   dropped;
  wire [7:0]   merged;
  wire [7:0]   clamped;
  wire [7:0]   replace_stale;
  wire [7:0]   replaced;
  wire [7:0]   replace_busy;

  // whether each top is the floor, once for all banks
  wire window_top_walked = window_top[30:0] == place_bucket;
  wire place_top_walked  = place_top[30:0] == place_bucket;

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : u_filter
      vertex_filter #(
        .BANK         (b),
        .BUCKET_COUNT (BUCKET_COUNT)
      ) u_bank (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .log2_width            (log2_width),
        .base_bucket           (base_bucket),
        .place_bucket          (place_bucket),
        .base_slot             (base_slot),
        .place_parity          (place_parity),
        .window_top            (window_top),
        .top_slot              (top_slot),
        .place_top             (place_top),
        .place_top_slot        (place_top_slot),
        .window_top_walked     (window_top_walked),
        .place_top_walked      (place_top_walked),
        .committing            (committing),
        .place_slot            (place_slot),
        .base_lower            (base_lower),
        .base_upper            (base_upper),
        .place_lower           (place_lower),
        .place_upper           (place_upper),
        .proposal_bucket       (proposal_bucket),
        .proposal_slot         (proposal_slot),
        .proposal_valid        (proposal_valid),
        .init_done             (init_done[b]),
        .update_valid          (bank_valid[b]),
        .update_ready          (bank_ready[b]),
        .update_row            (bank_row[b*8 +: 8]),
        .update_distance       (bank_distance[b*32 +: 32]),
        .survivor_valid        (survivor_valid[b]),
        .survivor_ready        (survivor_ready[b]),
        .survivor_vertex       (survivor_vertex[b*11 +: 11]),
        .survivor_slot         (survivor_slot[b*6 +: 6]),
        .survivor_relation     (survivor_relation[b*2 +: 2]),
        .survivor_held         (survivor_held[b]),
        .survivor_held_low     (survivor_held_low[b]),
        .survivor_held_base    (survivor_held_base[b]),
        .check_valid           (check_valid[b]),
        .check_ready           (check_ready[b]),
        .check_row             (check_row[b*8 +: 8]),
        .check_relation        (check_relation[b*2 +: 2]),
        .check_parity          (check_parity[b]),
        .check_urgent          (check_urgent[b]),
        .check_result_valid    (check_result_valid[b]),
        .check_result_row      (check_result_row[b*8 +: 8]),
        .check_result_live     (check_result_live[b]),
        .check_result_parity   (check_result_parity[b]),
        .check_result_replace  (check_result_replace[b]),
        .check_result_distance (check_result_distance[b*32 +: 32]),
        .write_valid           (write_valid[b]),
        .write_row             (write_row[b*8 +: 8]),
        .dropped               (dropped[b]),
        .merged                (merged[b]),
        .clamped               (clamped[b]),
        .replace_stale         (replace_stale[b]),
        .replaced              (replaced[b]),
        .replace_busy          (replace_busy[b])
      );
    end
  endgenerate

  // enqueue and pool
  wire [3:0]              handoff_count;
  wire                    flush_request;
  wire                    flush_now;
  wire [1:0]              lane_valid;
  wire [25:0]             lane_entry;
  wire [11:0]             lane_slot;
  wire                    enqueue_held;
  wire                    enqueue_held_low;
  wire                    enqueue_held_base;
  wire [1:0]              filed;
  wire [BUCKET_COUNT-1:0] partial_occupied;
  wire [BUCKET_COUNT-1:0] chunk_occupied;
  wire                    handoff0_valid;
  wire                    handoff0_flush;
  wire [5:0]              handoff0_slot;
  wire [2:0]              handoff0_count;
  wire [77:0]             handoff0_entries;
  wire                    handoff1_valid;
  wire [5:0]              handoff1_slot;
  wire [77:0]             handoff1_entries;
  wire                    flushed;
  wire                    read_request;
  wire [5:0]              walk_slot;
  wire                    walk_turn;
  wire                    walk_has_chunk;
  wire                    walk_last;
  wire                    chunk_valid;
  wire [77:0]             chunk_entries;
  wire [2:0]              chunk_count;
  wire [10:0]             free_chunks;
  wire                    pool_busy;

  enqueue_unit #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_enqueue (
    .clk               (clk),
    .reset             (reset),
    .survivor_valid    (survivor_valid),
    .survivor_ready    (survivor_ready),
    .survivor_vertex   (survivor_vertex),
    .survivor_slot     (survivor_slot),
    .survivor_relation (survivor_relation),
    .handoff_count     (handoff_count),
    .flush_request     (flush_request),
    .flush_now         (flush_now),
    .lane_valid        (lane_valid),
    .lane_entry        (lane_entry),
    .lane_slot         (lane_slot),
    .base_slot         (base_slot),
    .proposal_slot     (proposal_slot),
    .proposal_valid    (proposal_valid),
    .held              (enqueue_held),
    .held_low          (enqueue_held_low),
    .held_base         (enqueue_held_base),
    .filed             (filed)
  );

  partial_chunk_array #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_partial (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_entry       (lane_entry),
    .lane_slot        (lane_slot),
    .flush_now        (flush_now),
    .walk_slot        (walk_slot),
    .partial_occupied (partial_occupied),
    .handoff0_valid   (handoff0_valid),
    .handoff0_flush   (handoff0_flush),
    .handoff0_slot    (handoff0_slot),
    .handoff0_count   (handoff0_count),
    .handoff0_entries (handoff0_entries),
    .handoff1_valid   (handoff1_valid),
    .handoff1_slot    (handoff1_slot),
    .handoff1_entries (handoff1_entries)
  );

  chunk_manager #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_chunk_manager (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .handoff0_valid   (handoff0_valid),
    .handoff0_flush   (handoff0_flush),
    .handoff0_slot    (handoff0_slot),
    .handoff0_count   (handoff0_count),
    .handoff0_entries (handoff0_entries),
    .handoff1_valid   (handoff1_valid),
    .handoff1_slot    (handoff1_slot),
    .handoff1_entries (handoff1_entries),
    .handoff_count    (handoff_count),
    .flushed          (flushed),
    .walk_slot        (walk_slot),
    .turn_slot        (place_slot),
    .turn             (walk_turn),
    .read_request     (read_request),
    .walk_has_chunk   (walk_has_chunk),
    .walk_last        (walk_last),
    .chunk_valid      (chunk_valid),
    .chunk_entries    (chunk_entries),
    .chunk_count      (chunk_count),
    .chunk_occupied   (chunk_occupied),
    .free_count       (free_chunks),
    .pool_hold        (pool_hold),
    .busy             (pool_busy)
  );

  // drain
  wire [15:0] egress_released;
  wire [3:0]  egress_empty;
  wire [3:0]  egress_parity_held;
  wire [3:0]  egress_ready = {egress3_ready, egress2_ready, egress1_ready, egress0_ready};
  wire        offer_parity;
  wire        drain_busy;
  wire        base_advancing;

  drain_unit #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_drain (
    .clk                (clk),
    .reset              (reset),
    .log2_width         (log2_width),
    .partial_occupied   (partial_occupied),
    .chunk_occupied     (chunk_occupied),
    .lane_valid         (lane_valid),
    .lane_slot          (lane_slot),
    .flush_now          (flush_now),
    .flush_request      (flush_request),
    .held               ((|survivor_held) | enqueue_held),
    .held_low           ((|survivor_held_low) | enqueue_held_low),
    .held_base          ((|survivor_held_base) | enqueue_held_base),
    .walk_slot          (walk_slot),
    .turn               (walk_turn),
    .walk_has_chunk     (walk_has_chunk),
    .walk_last          (walk_last),
    .chunk_valid        (chunk_valid),
    .chunk_entries      (chunk_entries),
    .chunk_count        (chunk_count),
    .flushed            (flushed),
    .read_request       (read_request),
    .check_valid        (check_valid),
    .check_row          (check_row),
    .check_relation     (check_relation),
    .check_parity       (check_parity),
    .check_urgent       (check_urgent),
    .check_ready        (check_ready),
    .replace_busy       (replace_busy),
    .egress_released    (egress_released),
    .egress_empty       (egress_empty),
    .egress_parity_held (egress_parity_held),
    .egress_ready       (egress_ready),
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
    .busy               (drain_busy),
    .advancing          (base_advancing)
  );

  // egress
  wire [3:0]   egress_valid;
  wire [191:0] egress_data;
  wire [7:0]   stale;
  wire [15:0]  cancelled;
  wire [3:0]   issued;

  assign egress0_valid = egress_valid[0];
  assign egress1_valid = egress_valid[1];
  assign egress2_valid = egress_valid[2];
  assign egress3_valid = egress_valid[3];
  assign egress0_data = egress_data[47:0];
  assign egress1_data = egress_data[95:48];
  assign egress2_data = egress_data[143:96];
  assign egress3_data = egress_data[191:144];

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : u_egress
      egress_port #(
        .PORT (p)
      ) u_port (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .result_valid    (check_result_valid[p*2 +: 2]),
        .result_live     (check_result_live[p*2 +: 2]),
        .result_replace  (check_result_replace[p*2 +: 2]),
        .result_parity   (check_result_parity[p*2 +: 2]),
        .result_row      (check_result_row[p*16 +: 16]),
        .result_distance (check_result_distance[p*64 +: 64]),
        .write_valid     (write_valid[p*2 +: 2]),
        .write_row       (write_row[p*16 +: 16]),
        .offer_parity    (offer_parity),
        .parity_held     (egress_parity_held[p]),
        .egress_ready    (egress_ready[p]),
        .egress_valid    (egress_valid[p]),
        .egress_data     (egress_data[p*48 +: 48]),
        .released        (egress_released[p*4 +: 4]),
        .empty           (egress_empty[p]),
        .stale_count     (stale[p*2 +: 2]),
        .cancel_count    (cancelled[p*4 +: 4]),
        .issued          (issued[p])
      );
    end
  endgenerate

  // registers
  wire        request;
  wire        request_write;
  wire [4:0]  request_index;
  wire [4:0]  request_data;
  wire        acknowledge;
  wire        core_active;
  wire [31:0] response_data;
  wire        response_error;

  apb_registers #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_apb (
    .pclk           (pclk),
    .preset         (preset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .core_active    (core_active),
    .response_data  (response_data),
    .response_error (response_error)
  );

  core_registers u_core_registers (
    .clk              (clk),
    .reset            (reset),
    .request          (request),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .core_active      (core_active),
    .response_data    (response_data),
    .response_error   (response_error),
    .filter_init_done (init_done),
    .initialized      (initialized),
    .log2_width       (log2_width),
    .pool_hold        (pool_hold),
    .base_advancing   (base_advancing),
    .base_bucket      (base_bucket),
    .free_chunks      (free_chunks),
    .enqueue_busy     ((|lane_valid) | flush_now),
    .buckets_occupied (|(partial_occupied | chunk_occupied)),
    .pool_busy        (pool_busy),
    .drain_busy       (drain_busy),
    .egress_empty     (egress_empty),
    .accepted         (accepted),
    .dropped          (dropped),
    .filed            (filed),
    .merged           (merged),
    .issued           (issued),
    .stale            (stale),
    .replace_stale    (replace_stale),
    .cancelled        (cancelled),
    .clamped          (clamped),
    .bucket_pulse     (bucket_empty_valid),
    .replaced         (replaced)
  );

endmodule
