module ingress_crossbar (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         hold,

  input  wire [3:0]   ingress_valid,
  output reg  [3:0]   ingress_ready,
  input  wire [191:0] ingress_data,
  output wire [3:0]   accepted,

  output wire [7:0]   bank_valid,
  input  wire [7:0]   bank_ready,
  output wire [63:0]  bank_row,
  output wire [255:0] bank_distance
);

  // a port entry is {distance, vertex[10:0]}, a queue entry {distance, row}
  localparam ENTRY_BITS = 43;
  localparam QUEUE_BITS = 40;

  wire [3:0]              port_push = ingress_valid & ingress_ready;
  wire [3:0]              port_pop;
  wire [3:0]              head_valid;
  wire [4*ENTRY_BITS-1:0] head_data;
  wire [31:0]             bank_grant;

  assign accepted = port_push;

  genvar port;
  genvar bank;
  genvar entry;

  // port skid buffers
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      reg  [1:0]              count;
      reg                     write_pointer;
      reg                     read_pointer;
      wire [2*ENTRY_BITS-1:0] slot_words;

      wire [ENTRY_BITS-1:0] incoming   = {ingress_data[48*port+16 +: 32], ingress_data[48*port +: 11]};
      wire                  push       = port_push[port];
      wire                  pop        = port_pop[port];
      wire [1:0]            count_next = count + push - pop;

      for (entry = 0; entry < 2; entry = entry + 1) begin : g_slot
        reg  [ENTRY_BITS-1:0] word;
        wire                  slot_clk;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (push & (write_pointer == entry)),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
          word <= incoming;

        assign slot_words[ENTRY_BITS*entry +: ENTRY_BITS] = word;
      end

      always @(posedge clk) begin
        if (reset) begin
          count               <= 2'd0;
          write_pointer       <= 1'b0;
          read_pointer        <= 1'b0;
          ingress_ready[port] <= 1'b0;
        end else begin
          count               <= count_next;
          write_pointer       <= write_pointer ^ push;
          read_pointer        <= read_pointer ^ pop;
          ingress_ready[port] <= ~hold & (count_next != 2'd2);
        end
      end

      assign head_valid[port] = count != 2'd0;
      assign head_data[ENTRY_BITS*port +: ENTRY_BITS] = slot_words[ENTRY_BITS*read_pointer +: ENTRY_BITS];

      assign port_pop[port] = bank_grant[port] | bank_grant[4+port] | bank_grant[8+port] | bank_grant[12+port]
                            | bank_grant[16+port] | bank_grant[20+port] | bank_grant[24+port] | bank_grant[28+port];
    end
  endgenerate

  // bank queues, each behind a round-robin arbiter over the port heads
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      reg  [3:0]              count;
      reg  [2:0]              write_pointer;
      reg  [7:0]              read_select;
      reg  [1:0]              last_port;
      reg  [3:0]              grant;
      reg  [1:0]              candidate;
      reg  [QUEUE_BITS-1:0]   selected;
      wire [8*QUEUE_BITS-1:0] queue_words;
      wire [QUEUE_BITS-1:0]   head;
      wire [3:0]              request;
      integer                 step;
      integer                 source;

      wire room = count != 4'd8;
      wire push = |grant;
      wire pop  = bank_valid[bank] & bank_ready[bank];

      for (port = 0; port < 4; port = port + 1) begin : g_request
        assign request[port] = room & head_valid[port] & (head_data[ENTRY_BITS*port +: 3] == bank);
      end

      // the first requester after the last one served wins
      always @* begin
        grant = 4'b0000;
        for (step = 3; step >= 0; step = step - 1) begin
          candidate = last_port + 2'd1 + step[1:0];
          if (request[candidate])
            grant = 4'b0001 << candidate;
        end
      end

      always @* begin
        selected = {QUEUE_BITS{1'b0}};
        for (source = 0; source < 4; source = source + 1) begin
          if (grant[source])
            selected = selected | head_data[ENTRY_BITS*source+3 +: QUEUE_BITS];
        end
      end

      for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
        reg  [QUEUE_BITS-1:0] word;
        wire                  entry_clk;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (push & (write_pointer == entry)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk)
          word <= selected;

        assign queue_words[QUEUE_BITS*entry +: QUEUE_BITS] = word;
      end

      always @(posedge clk) begin
        if (reset) begin
          count         <= 4'd0;
          write_pointer <= 3'd0;
          read_select   <= 8'd1;
          last_port     <= 2'd3;
        end else begin
          count <= count + push - pop;
          if (push) begin
            write_pointer <= write_pointer + 3'd1;
            last_port     <= {grant[3] | grant[2], grant[3] | grant[1]};
          end
          if (pop)
            read_select <= {read_select[6:0], read_select[7]};
        end
      end

      // head entry by the one-hot read pointer
      reg [QUEUE_BITS-1:0] head_word;
      integer              position;

      always @* begin
        head_word = {QUEUE_BITS{1'b0}};
        for (position = 0; position < 8; position = position + 1)
          head_word = head_word | ({QUEUE_BITS{read_select[position]}} & queue_words[QUEUE_BITS*position +: QUEUE_BITS]);
      end

      assign head = head_word;

      assign bank_grant[4*bank +: 4]      = grant;
      assign bank_valid[bank]             = count != 4'd0;
      assign bank_row[8*bank +: 8]        = head[7:0];
      assign bank_distance[32*bank +: 32] = head[39:8];
    end
  endgenerate

endmodule
