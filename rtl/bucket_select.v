module bucket_select #(
  parameter BUCKET_COUNT = 32
) (
  input  wire [BUCKET_COUNT-1:0] occupied,
  input  wire [5:0]              base_slot,
  input  wire                    skip_base,
  output wire                    found,
  output wire [5:0]              slot,
  output wire [5:0]              offset
);

  localparam STAGES = BUCKET_COUNT > 32 ? 6 : 5;

  // slots at and above the base, and those below it
  reg [BUCKET_COUNT-1:0] upper_mask;
  reg [BUCKET_COUNT-1:0] lower_mask;
  integer i;

  always @(*) begin
    for (i = 0; i < BUCKET_COUNT; i = i + 1) begin
      upper_mask[i] = (i > base_slot) || (i == base_slot && !skip_base);
      lower_mask[i] = i < base_slot;
    end
  end

  wire [BUCKET_COUNT-1:0] upper_hits = occupied & upper_mask;
  wire [BUCKET_COUNT-1:0] lower_hits = occupied & lower_mask;

  // lowest hit of each part by a prefix OR in log depth
  wire [BUCKET_COUNT-1:0] upper_prefix [0:STAGES];
  wire [BUCKET_COUNT-1:0] lower_prefix [0:STAGES];

  assign upper_prefix[0] = upper_hits;
  assign lower_prefix[0] = lower_hits;

  genvar stage;

  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : scan
      assign upper_prefix[stage+1] = upper_prefix[stage] | (upper_prefix[stage] << (1 << stage));
      assign lower_prefix[stage+1] = lower_prefix[stage] | (lower_prefix[stage] << (1 << stage));
    end
  endgenerate

  wire [BUCKET_COUNT-1:0] upper_first = upper_hits & ~(upper_prefix[STAGES] << 1);
  wire [BUCKET_COUNT-1:0] lower_first = lower_hits & ~(lower_prefix[STAGES] << 1);

  // slot numbers of the hits
  reg [5:0] upper_slot;
  reg [5:0] lower_slot;
  integer j;

  always @(*) begin
    upper_slot = 6'd0;
    lower_slot = 6'd0;
    for (j = 0; j < BUCKET_COUNT; j = j + 1) begin
      upper_slot = upper_slot | ({6{upper_first[j]}} & j[5:0]);
      lower_slot = lower_slot | ({6{lower_first[j]}} & j[5:0]);
    end
  end

  wire upper_found = |upper_hits;

  assign found = upper_found | (|lower_hits);
  assign slot = upper_found ? upper_slot : lower_slot;
  assign offset = upper_found ? upper_slot - base_slot : lower_slot + BUCKET_COUNT - base_slot;

endmodule
