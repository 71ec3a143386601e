module core_registers (
  input  wire        clk,
  input  wire        reset,

  // handshake with the APB slave
  input  wire        request,
  input  wire        request_write,
  input  wire [4:0]  request_index,
  input  wire [4:0]  request_data,
  output reg         acknowledge,
  output reg         core_active,
  output reg  [31:0] response_data,
  output reg         response_error,

  // configuration and state
  input  wire [7:0]  filter_init_done,
  output reg         initialized,
  output reg  [4:0]  log2_width,
  input  wire        pool_hold,
  input  wire        base_advancing,
  input  wire [30:0] base_bucket,
  input  wire [10:0] free_chunks,

  // activity for the idle flag
  input  wire        enqueue_busy,
  input  wire        buckets_occupied,
  input  wire        pool_busy,
  input  wire        drain_busy,
  input  wire [3:0]  egress_empty,

  // events
  input  wire [3:0]  accepted,
  input  wire [7:0]  dropped,
  input  wire [1:0]  filed,
  input  wire [7:0]  merged,
  input  wire [3:0]  issued,
  input  wire [7:0]  stale,
  input  wire [7:0]  replace_stale,
  input  wire [15:0] cancelled,
  input  wire [7:0]  clamped,
  input  wire        bucket_pulse,
  input  wire [7:0]  replaced
);

  wire request_sync;

  synchronizer u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  // initialization and width
  reg update_taken;
  reg idle;

  wire width_writable = initialized & ~update_taken;
  wire serve = request_sync & ~acknowledge & core_active;
  wire config_write = serve & request_write;
  wire width_accepted = width_writable && accepted == 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      initialized <= 1'b0;
      core_active <= 1'b0;
      update_taken <= 1'b0;
      log2_width <= 5'd4;
    end else begin
      initialized <= initialized | (&filter_init_done);
      core_active <= initialized;
      update_taken <= update_taken | (|accepted);
      if (config_write && width_accepted)
        log2_width <= request_data;
    end
  end

  // per-cycle increments, registered
  reg [2:0] accepted_step;
  reg [3:0] dropped_step;
  reg [1:0] filed_step;
  reg [3:0] merged_step;
  reg [2:0] issued_step;
  reg [4:0] stale_step;
  reg [5:0] cancelled_step;
  reg [3:0] clamped_step;
  reg       bucket_step;
  reg [1:0] replaced_step;

  reg [2:0] accepted_sum;
  reg [3:0] dropped_sum;
  reg [3:0] merged_sum;
  reg [2:0] issued_sum;
  reg [4:0] stale_sum;
  reg [5:0] cancelled_sum;
  reg [3:0] clamped_sum;
  reg [1:0] replaced_sum;
  integer i;

  // the enqueue unit takes at most two survivors a cycle, so at most two of
  // them were re-placed
  always @(*) begin
    dropped_sum = 4'd0;
    merged_sum = 4'd0;
    clamped_sum = 4'd0;
    stale_sum = 5'd0;
    replaced_sum = 2'd0;
    for (i = 0; i < 8; i = i + 1) begin
      dropped_sum = dropped_sum + dropped[i];
      merged_sum = merged_sum + merged[i];
      clamped_sum = clamped_sum + clamped[i];
      stale_sum = stale_sum + replace_stale[i];
      replaced_sum = replaced_sum + replaced[i];
    end
    accepted_sum = 3'd0;
    issued_sum = 3'd0;
    cancelled_sum = 6'd0;
    for (i = 0; i < 4; i = i + 1) begin
      accepted_sum = accepted_sum + {2'd0, accepted[i]};
      issued_sum = issued_sum + issued[i];
      stale_sum = stale_sum + stale[i*2 +: 2];
      cancelled_sum = cancelled_sum + cancelled[i*4 +: 4];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      accepted_step <= 3'd0;
      dropped_step <= 4'd0;
      filed_step <= 2'd0;
      merged_step <= 4'd0;
      issued_step <= 3'd0;
      stale_step <= 5'd0;
      cancelled_step <= 6'd0;
      clamped_step <= 4'd0;
      bucket_step <= 1'b0;
      replaced_step <= 2'd0;
    end else begin
      accepted_step <= accepted_sum;
      dropped_step <= dropped_sum;
      filed_step <= filed - replaced_sum;
      merged_step <= merged_sum;
      issued_step <= issued_sum;
      stale_step <= stale_sum;
      cancelled_step <= cancelled_sum;
      clamped_step <= clamped_sum;
      bucket_step <= bucket_pulse;
      replaced_step <= replaced_sum;
    end
  end

  // counters
  reg [31:0] accepted_count;
  reg [31:0] dropped_count;
  reg [31:0] filed_count;
  reg [31:0] merged_count;
  reg [31:0] issued_count;
  reg [31:0] stale_count;
  reg [31:0] cancelled_count;
  reg [31:0] clamped_count;
  reg [31:0] bucket_count;
  reg [31:0] replaced_count;

  always @(posedge clk) begin
    if (reset) begin
      accepted_count <= 32'd0;
      dropped_count <= 32'd0;
      filed_count <= 32'd0;
      merged_count <= 32'd0;
      issued_count <= 32'd0;
      stale_count <= 32'd0;
      cancelled_count <= 32'd0;
      clamped_count <= 32'd0;
      bucket_count <= 32'd0;
      replaced_count <= 32'd0;
    end else begin
      accepted_count <= accepted_count + accepted_step;
      dropped_count <= dropped_count + dropped_step;
      filed_count <= filed_count + filed_step;
      merged_count <= merged_count + merged_step;
      issued_count <= issued_count + issued_step;
      stale_count <= stale_count + stale_step;
      cancelled_count <= cancelled_count + cancelled_step;
      clamped_count <= clamped_count + clamped_step;
      bucket_count <= bucket_count + bucket_step;
      replaced_count <= replaced_count + replaced_step;
    end
  end

  // updates between the ingress handshake and their decision
  reg [7:0] updates_in_flight;

  always @(posedge clk) begin
    if (reset)
      updates_in_flight <= 8'd0;
    else
      updates_in_flight <= updates_in_flight + accepted_step - dropped_step - merged_step - filed_step;
  end

  always @(posedge clk) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= updates_in_flight == 8'd0 && accepted_step == 3'd0 && !enqueue_busy && !buckets_occupied
              && !pool_busy && !drain_busy && (&egress_empty);
  end

  // snapshot
  reg [31:0] snapshot;

  always @(*) begin
    case (request_index)
      5'd1:    snapshot = {27'd0, log2_width};
      5'd2:    snapshot = {27'd0, base_advancing, pool_hold, idle, width_writable, initialized};
      5'd3:    snapshot = {1'b0, base_bucket};
      5'd4:    snapshot = {21'd0, free_chunks};
      5'd8:    snapshot = accepted_count;
      5'd9:    snapshot = dropped_count;
      5'd10:   snapshot = filed_count;
      5'd11:   snapshot = merged_count;
      5'd12:   snapshot = issued_count;
      5'd13:   snapshot = stale_count;
      5'd14:   snapshot = cancelled_count;
      5'd15:   snapshot = clamped_count;
      5'd16:   snapshot = bucket_count;
      default: snapshot = replaced_count;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (serve)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // the response stays unreset, so a core reset never changes it under a read
  always @(posedge clk) begin
    if (serve) begin
      response_data <= request_write ? 32'd0 : snapshot;
      response_error <= request_write & ~width_accepted;
    end
  end

endmodule
