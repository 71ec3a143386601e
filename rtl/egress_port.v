module egress_port #(
  parameter PORT = 0
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // check results of banks 2P and 2P+1
  input  wire [1:0]  result_valid,
  input  wire [1:0]  result_live,
  input  wire [1:0]  result_replace,
  input  wire [1:0]  result_parity,
  input  wire [15:0] result_row,
  input  wire [63:0] result_distance,

  // writes of banks 2P and 2P+1
  input  wire [1:0]  write_valid,
  input  wire [15:0] write_row,

  // entries checked for a later base wait until the offer parity turns
  input  wire        offer_parity,
  output wire        parity_held,

  input  wire        egress_ready,
  output reg         egress_valid,
  output wire [47:0] egress_data,

  output reg  [3:0]  released,
  output wire        empty,
  output reg  [1:0]  stale_count,
  output reg  [3:0]  cancel_count,
  output wire        issued
);

  localparam DEPTH = 8;

  reg  [DEPTH-1:0]    entry_valid;
  wire [DEPTH-1:0]    entry_bank;
  wire [DEPTH-1:0]    entry_parity;
  wire [DEPTH*8-1:0]  entry_row;
  wire [DEPTH*32-1:0] entry_distance;
  reg  [DEPTH-1:0]    pick_mask;

  wire [7:0] row_even = result_row[7:0];
  wire [7:0] row_odd = result_row[15:8];
  wire [7:0] write_row_even = write_row[7:0];
  wire [7:0] write_row_odd = write_row[15:8];

  // incoming results
  wire cancel_in_even = write_valid[0] && write_row_even == row_even;
  wire cancel_in_odd = write_valid[1] && write_row_odd == row_odd;
  wire live_even = result_valid[0] & result_live[0];
  wire live_odd = result_valid[1] & result_live[1];
  wire push_even = live_even & ~cancel_in_even;
  wire push_odd = live_odd & ~cancel_in_odd;

  // cancellation of held entries
  reg [DEPTH-1:0] entry_cancel;
  integer i;
  integer j;
  integer n;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (entry_bank[i])
        entry_cancel[i] = entry_valid[i] && write_valid[1] && write_row_odd == entry_row[i*8 +: 8];
      else
        entry_cancel[i] = entry_valid[i] && write_valid[0] && write_row_even == entry_row[i*8 +: 8];
    end
  end

  // offer: round robin from the pick mask over entries that survive this cycle
  wire [DEPTH-1:0] offerable = entry_valid & ~entry_cancel & ~(entry_parity ^ {DEPTH{offer_parity}});
  wire [DEPTH-1:0] offerable_upper = offerable & pick_mask;
  wire [DEPTH-1:0] pick_source = (|offerable_upper) ? offerable_upper : offerable;
  wire [DEPTH-1:0] pick = pick_source & ~(pick_source - 1'b1);
  wire             take = ~egress_valid | egress_ready;
  wire             load = take & (|offerable);
  wire [DEPTH-1:0] popped = load ? pick : {DEPTH{1'b0}};

  reg [7:0]  pick_row;
  reg [31:0] pick_distance;
  reg        pick_bank;

  always @(*) begin
    pick_row = 8'd0;
    pick_distance = 32'd0;
    pick_bank = 1'b0;
    for (j = 0; j < DEPTH; j = j + 1) begin
      pick_row = pick_row | ({8{pick[j]}} & entry_row[j*8 +: 8]);
      pick_distance = pick_distance | ({32{pick[j]}} & entry_distance[j*32 +: 32]);
      pick_bank = pick_bank | (pick[j] & entry_bank[j]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
      pick_mask <= {DEPTH{1'b1}};
    end else if (take) begin
      egress_valid <= |offerable;
      if (load)
        pick_mask <= ~((pick << 1) - 1'b1);
    end
  end

  // the port's two bank bits and the padding are constants, so only the rest is registered
  reg [31:0] data_distance;
  reg [7:0]  data_row;
  reg        data_bank;
  reg        data_parity;

  always @(posedge clk) begin
    if (load) begin
      data_distance <= pick_distance;
      data_row <= pick_row;
      data_bank <= pick_bank;
      data_parity <= offer_parity;
    end
  end

  assign parity_held = (egress_valid & (data_parity == offer_parity))
                     | (|(entry_valid & ~(entry_parity ^ {DEPTH{offer_parity}})));

  assign egress_data = {data_distance, 5'b0, data_row, PORT[1:0], data_bank};

  // two lowest free entries take the pushes, even bank first
  wire [DEPTH-1:0] free_entries = ~entry_valid;
  wire [DEPTH-1:0] first_free = free_entries & ~(free_entries - 1'b1);
  wire [DEPTH-1:0] other_free = free_entries & ~first_free;
  wire [DEPTH-1:0] second_free = other_free & ~(other_free - 1'b1);
  wire [DEPTH-1:0] write_even = push_even ? first_free : {DEPTH{1'b0}};
  wire [DEPTH-1:0] write_odd = push_odd ? (push_even ? second_free : first_free) : {DEPTH{1'b0}};
  wire [DEPTH-1:0] written = write_even | write_odd;

  always @(posedge clk) begin
    if (reset)
      entry_valid <= {DEPTH{1'b0}};
    else
      entry_valid <= (entry_valid & ~entry_cancel & ~popped) | written;
  end

  // entry storage, one clock gate an entry
  genvar g;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      wire        gated_clk;
      reg         bank;
      reg         parity;
      reg  [7:0]  row;
      reg  [31:0] distance;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (written[g]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        bank <= write_odd[g];
        parity <= write_odd[g] ? result_parity[1] : result_parity[0];
        row <= write_odd[g] ? row_odd : row_even;
        distance <= write_odd[g] ? result_distance[63:32] : result_distance[31:0];
      end

      assign entry_bank[g] = bank;
      assign entry_parity[g] = parity;
      assign entry_row[g*8 +: 8] = row;
      assign entry_distance[g*32 +: 32] = distance;
    end
  endgenerate

  assign empty = ~egress_valid & ~(|entry_valid);
  assign issued = egress_valid & egress_ready;

  // events, registered before they are counted
  reg [DEPTH-1:0] held_cancel_event;
  reg [1:0]       incoming_cancel_event;
  reg [1:0]       stale_event;
  reg [1:0]       replace_event;
  reg             load_event;

  always @(posedge clk) begin
    if (reset) begin
      held_cancel_event <= {DEPTH{1'b0}};
      incoming_cancel_event <= 2'b00;
      stale_event <= 2'b00;
      replace_event <= 2'b00;
      load_event <= 1'b0;
    end else begin
      held_cancel_event <= entry_cancel;
      incoming_cancel_event <= {live_odd & cancel_in_odd, live_even & cancel_in_even};
      stale_event <= result_valid & ~result_live & ~result_replace;
      replace_event <= result_valid & result_replace;
      load_event <= load;
    end
  end

  reg [3:0] cancelled;
  wire [1:0] stale_sum = {1'b0, stale_event[0]} + {1'b0, stale_event[1]};
  wire [1:0] replace_sum = {1'b0, replace_event[0]} + {1'b0, replace_event[1]};

  always @(*) begin
    cancelled = {3'd0, incoming_cancel_event[0]} + {3'd0, incoming_cancel_event[1]};
    for (n = 0; n < DEPTH; n = n + 1)
      cancelled = cancelled + {3'd0, held_cancel_event[n]};
  end

  // places given back to the drain, two cycles late
  always @(posedge clk) begin
    if (reset) begin
      stale_count <= 2'd0;
      cancel_count <= 4'd0;
      released <= 4'd0;
    end else begin
      stale_count <= stale_sum;
      cancel_count <= cancelled;
      released <= {2'd0, stale_sum} + {2'd0, replace_sum} + cancelled + {3'd0, load_event};
    end
  end

endmodule
