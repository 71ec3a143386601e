module vertex_filter #(
  parameter BANK         = 0,
  parameter BUCKET_COUNT = 32
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [4:0]  log2_width,
  input  wire [30:0] base_bucket,
  input  wire [30:0] place_bucket,
  input  wire [5:0]  base_slot,
  input  wire        place_parity,
  input  wire [31:0] window_top,
  input  wire [5:0]  top_slot,
  input  wire [31:0] place_top,
  input  wire [5:0]  place_top_slot,
  input  wire        window_top_walked,
  input  wire        place_top_walked,
  input  wire        committing,
  input  wire [5:0]  place_slot,
  input  wire [31:0] base_lower,
  input  wire [32:0] base_upper,
  input  wire [31:0] place_lower,
  input  wire [32:0] place_upper,
  input  wire [30:0] proposal_bucket,
  input  wire [5:0]  proposal_slot,
  input  wire        proposal_valid,

  output reg         init_done,

  input  wire        update_valid,
  output wire        update_ready,
  input  wire [7:0]  update_row,
  input  wire [31:0] update_distance,

  output wire        survivor_valid,
  input  wire        survivor_ready,
  output wire [10:0] survivor_vertex,
  output wire [5:0]  survivor_slot,
  output wire [1:0]  survivor_relation,
  output wire        survivor_held,
  output wire        survivor_held_low,
  output wire        survivor_held_base,

  input  wire        check_valid,
  output wire        check_ready,
  input  wire [7:0]  check_row,
  input  wire [1:0]  check_relation,
  input  wire        check_urgent,
  input  wire        check_parity,

  output reg         check_result_valid,
  output reg  [7:0]  check_result_row,
  output reg         check_result_live,
  output reg         check_result_parity,
  output reg         check_result_replace,
  output reg  [31:0] check_result_distance,

  output reg         write_valid,
  output reg  [7:0]  write_row,

  output reg         dropped,
  output reg         merged,
  output reg         clamped,
  output reg         replace_stale,
  output wire        replaced,
  output wire        replace_busy
);

  localparam DEPTH      = 4;
  localparam ENTRY_BITS = 17;

  localparam [63:0] INIT_RECORD = {1'b0, 31'd0, 32'hFFFFFFFF};
  localparam [2:0]  BANK_ID     = BANK;
  localparam [6:0]  SLOT_COUNT  = BUCKET_COUNT;

  reg  [7:0]  init_row;

  reg         compare_valid;
  reg         compare_replace;
  reg         compare_parity;
  reg  [7:0]  compare_row;
  reg  [31:0] compare_distance;
  reg  [30:0] compare_bucket;
  reg         compare_match;

  reg  [63:0] write_record;
  reg         write_file;
  reg  [5:0]  write_slot;
  reg  [1:0]  write_relation;
  reg         write_replace;

  reg         check_stage_valid;
  reg  [7:0]  check_stage_row;
  reg  [1:0]  check_stage_relation;
  reg         check_stage_parity;

  reg  [1:0]  replace_valid;
  reg         replace_read_pointer;
  reg         replace_write_pointer;
  wire [7:0]  replace_row;
  wire [31:0] replace_distance;
  wire        replace_parity;

  reg  [DEPTH-1:0]            buffer_valid;
  reg  [DEPTH*ENTRY_BITS-1:0] buffer_words;

  wire [63:0] read_data;

  // a decision made in the cycle of a commit, with the old floor, is raised
  // to the new floor as it is written
  reg         write_raise;
  wire        raised           = committing & write_raise;
  wire [63:0] written_record   = raised ? {1'b1, place_bucket, write_record[31:0]} : write_record;
  wire        written_file     = write_file | raised;
  wire [5:0]  written_slot     = raised ? place_slot : write_slot;
  wire [1:0]  written_relation = raised ? 2'd0 : write_relation;

  // port schedule: initialization, filter write, re-placement read, update
  // read, stale-check read
  wire port_free = init_done & ~write_valid;

  // room for every survivor that a read in flight may file; a read starts
  // only while the write register is empty, and the buffer fills from entry 0
  wire room = ~buffer_valid[DEPTH-1] & ~(buffer_valid[DEPTH-2] & compare_valid);

  // a stale check of the row in the compare stage waits a cycle, so that no
  // write of that row falls between its read and its registered result
  wire check_hazard = compare_valid & (compare_row == check_row);

  // a stale check that lost the port to an update takes the next free cycle,
  // so a bank whose queue never empties still serves the drain
  reg check_priority;

  // a check holds a place in the re-placement queue from its read until its
  // result, which gives the place back unless it needs re-placement
  wire replace_waiting = |replace_valid;
  wire replace_result  = check_result_valid & check_result_replace;
  wire replace_space   = ((replace_valid == 2'b00) & ~(check_stage_valid & replace_result))
                       | ((replace_valid[0] ^ replace_valid[1]) & ~check_stage_valid & ~replace_result);

  wire replace_read = replace_waiting & port_free & room;

  assign update_ready = port_free & room & ~check_priority & ~(check_urgent & check_valid) & ~replace_waiting;
  assign check_ready  = port_free & ~check_hazard & replace_space & ~(replace_waiting & room)
                      & (check_priority | check_urgent | ~(update_valid & room));

  wire update_read = update_valid & update_ready;
  wire check_read  = check_valid & check_ready;

  wire [7:0]  read_row      = replace_read ? replace_row : update_row;
  wire [31:0] read_distance = replace_read ? replace_distance : update_distance;

  wire        store_enable  = ~init_done | write_valid | replace_read | update_read | check_read;
  wire        store_write   = ~init_done | write_valid;
  wire [7:0]  store_address = ~init_done                 ? init_row :
                              write_valid                ? write_row :
                              replace_read | update_read ? read_row :
                                                           check_row;
  wire [63:0] store_data    = init_done ? written_record : INIT_RECORD;

  vertex_store_ram u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_data),
    .read_data    (read_data)
  );

  always @(posedge clk) begin
    if (reset)
      check_priority <= 1'b0;
    else
      check_priority <= check_valid & ~check_ready;
  end

  // initialization
  always @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      init_row  <= 8'd0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255)
        init_done <= 1'b1;
    end
  end

  // read stage
  always @(posedge clk) begin
    if (reset) begin
      compare_valid   <= 1'b0;
      compare_replace <= 1'b0;
    end else begin
      compare_valid   <= update_read | replace_read;
      compare_replace <= replace_read;
    end
  end

  wire [31:0] read_bucket = read_distance >> log2_width;
  wire [31:0] bucket_mask = 32'hFFFFFFFF << log2_width;

  // the match with the update now in the compare stage selects the bypass
  // from the write register in the next cycle; the width changes only
  // before the first update, so the shift is done here, off the compare
  always @(posedge clk) begin
    compare_row      <= read_row;
    compare_distance <= read_distance;
    compare_bucket   <= read_bucket[30:0];
    compare_match    <= compare_valid & (compare_row == read_row);
    compare_parity   <= replace_parity;
  end

  // placement; the filing terms and the slot of each of the three candidate
  // buckets are formed in parallel and selected by the clamp
  // a re-placement of the next base's entry is placed below that base's own top
  wire        own_top   = compare_replace & (compare_parity == place_parity);
  wire [31:0] top       = own_top ? place_top : window_top;
  wire [5:0]  slot_top  = own_top ? place_top_slot : top_slot;

  wire        above  = {1'b0, compare_bucket} > top;
  wire        below  = compare_bucket < place_bucket;
  wire [30:0] bucket = above ? top[30:0] :
                       below ? place_bucket :
                               compare_bucket;

  function [5:0] slot_of;
    input [5:0] base;
    input [5:0] offset;
    reg   [6:0] sum;
    begin
      sum = {1'b0, base} + {1'b0, offset};
      slot_of = sum >= SLOT_COUNT ? sum[5:0] - SLOT_COUNT[5:0] : sum[5:0];
    end
  endfunction

  // a slot strictly between the base's and the proposal's, on the ring of slots
  function below_proposal;
    input [5:0] slot_in;
    begin
      if (base_slot < proposal_slot)
        below_proposal = proposal_valid && slot_in > base_slot && slot_in < proposal_slot;
      else
        below_proposal = proposal_valid && (slot_in > base_slot || slot_in < proposal_slot);
    end
  endfunction

  wire [5:0] bucket_offset = compare_bucket[5:0] - place_bucket[5:0];
  wire [5:0] slot = above ? slot_top :
                    below ? place_slot :
                            slot_of(place_slot, bucket_offset);

  // the record of the row: the write register's when it holds the same row
  wire        forward = compare_match & write_valid;
  wire [63:0] record  = forward ? {1'b1, written_record[62:0]} : read_data;

  // a merge needs the record pending in the same bucket, and inside the
  // window also with its distance in that bucket; below the bucket means the
  // floor, which is always walked and files anyway
  wire bucket_within = ((record[31:0] ^ compare_distance) & bucket_mask) == 32'd0;

  wire improve = compare_distance < record[31:0];
  wire same    = record[63] & (record[62:32] == bucket) & (above | bucket_within);

  // the floor is walked, and the base's top can be the committed next base
  wire walked = above ? (own_top ? place_top_walked : window_top_walked) : below | (compare_bucket == base_bucket) | (compare_bucket == place_bucket);
  wire file   = ~same | walked;

  wire [1:0] relation = above ? 2'd2 : below ? 2'd0 : 2'd1;

  // a re-placement acts on the record that its check read; a write of the
  // row in the write stage came after that check, and every write changes
  // the record, so it ends the request
  wire [30:0] request_bucket = compare_parity == place_parity ? place_bucket : base_bucket;
  wire        replace        = ~forward & record[63] & (record[62:32] == request_bucket) & (record[31:0] == compare_distance);
  wire update_compare = compare_valid & ~compare_replace;

  // write stage
  always @(posedge clk) begin
    if (reset) begin
      write_valid   <= 1'b0;
      dropped       <= 1'b0;
      merged        <= 1'b0;
      clamped       <= 1'b0;
      replace_stale <= 1'b0;
    end else begin
      write_valid   <= (update_compare & improve) | (compare_replace & replace);
      dropped       <= update_compare & ~improve;
      merged        <= update_compare & improve & ~file;
      clamped       <= update_compare & improve & above;
      replace_stale <= compare_replace & ~replace;
    end
  end

  always @(posedge clk) begin
    write_row     <= compare_row;
    write_record  <= {1'b1, bucket, compare_distance};
    write_file    <= file;
    write_slot    <= slot;
    write_relation <= relation;
    write_raise   <= compare_bucket < proposal_bucket;
    write_replace <= compare_replace;
  end

  // survivor buffer, head at entry 0
  wire push = write_valid & written_file;
  wire pop  = buffer_valid[0] & survivor_ready;

  wire [ENTRY_BITS-1:0]       incoming = {write_replace, written_relation, written_slot, write_row};
  wire [DEPTH-1:0]            kept_valid = pop ? {1'b0, buffer_valid[DEPTH-1:1]} : buffer_valid;
  wire [DEPTH*ENTRY_BITS-1:0] kept_words = pop ? {buffer_words[DEPTH*ENTRY_BITS-1 -: ENTRY_BITS],
                                                  buffer_words[DEPTH*ENTRY_BITS-1:ENTRY_BITS]}
                                               : buffer_words;
  wire [DEPTH-1:0]            free_entry = ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};
  wire [DEPTH-1:0]            buffer_low;
  wire [DEPTH-1:0]            buffer_base;

  always @(posedge clk) begin
    if (reset)
      buffer_valid <= {DEPTH{1'b0}};
    else
      buffer_valid <= kept_valid | (free_entry & {DEPTH{push}});
  end

  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire load = push & free_entry[entry];

      always @(posedge clk)
        buffer_words[ENTRY_BITS*entry +: ENTRY_BITS] <= load ? incoming : kept_words[ENTRY_BITS*entry +: ENTRY_BITS];

      assign buffer_low[entry] = below_proposal(buffer_words[ENTRY_BITS*entry + 8 +: 6]);
      assign buffer_base[entry] = buffer_words[ENTRY_BITS*entry + 8 +: 6] == base_slot;
    end
  endgenerate

  assign survivor_valid  = buffer_valid[0];
  assign survivor_vertex = {buffer_words[7:0], BANK_ID};
  assign survivor_slot     = buffer_words[13:8];
  assign survivor_relation = buffer_words[15:14];
  assign replaced          = pop & buffer_words[16];

  // survivors in flight: any, those between the base and the proposed next
  // base, and those for the base
  assign survivor_held      = push | (|buffer_valid);
  assign survivor_held_low  = (push & below_proposal(written_slot)) | (|(buffer_valid & buffer_low));
  assign survivor_held_base = (push & (written_slot == base_slot)) | (|(buffer_valid & buffer_base));

  // stale check
  always @(posedge clk) begin
    if (reset) begin
      check_stage_valid  <= 1'b0;
      check_result_valid <= 1'b0;
    end else begin
      check_stage_valid  <= check_read;
      check_result_valid <= check_stage_valid;
    end
  end

  // the bucket of the check's parity, with its first distance and the first
  // distance above it
  wire        check_at_place = check_stage_parity == place_parity;
  wire [30:0] check_bucket   = check_at_place ? place_bucket : base_bucket;
  wire [31:0] check_lower    = check_at_place ? place_lower : base_lower;
  wire [32:0] check_upper    = check_at_place ? place_upper : base_upper;

  wire       check_pending  = read_data[63] & (read_data[62:32] == check_bucket);
  wire       check_below    = read_data[31:0] < check_lower;
  wire       check_beyond   = {1'b0, read_data[31:0]} >= check_upper;
  wire [1:0] check_found    = check_beyond ? 2'd2 : check_below ? 2'd0 : 2'd1;
  wire       check_matching = check_pending & (check_found == check_stage_relation);

  always @(posedge clk) begin
    check_stage_row       <= check_row;
    check_stage_relation  <= check_relation;
    check_stage_parity    <= check_parity;
    check_result_row      <= check_stage_row;
    check_result_live     <= check_matching & ~check_beyond;
    check_result_replace  <= check_matching & check_beyond;
    check_result_parity   <= check_stage_parity;
    check_result_distance <= read_data[31:0];
  end

  // re-placement queue of two entries
  always @(posedge clk) begin
    if (reset) begin
      replace_valid         <= 2'b00;
      replace_read_pointer  <= 1'b0;
      replace_write_pointer <= 1'b0;
    end else begin
      if (replace_result) begin
        replace_valid[replace_write_pointer] <= 1'b1;
        replace_write_pointer <= ~replace_write_pointer;
      end
      if (replace_read) begin
        replace_valid[replace_read_pointer] <= 1'b0;
        replace_read_pointer <= ~replace_read_pointer;
      end
    end
  end

  wire [7:0]  replace_rows [0:1];
  wire [31:0] replace_distances [0:1];
  wire [1:0]  replace_parities;

  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : g_replace
      wire        gated_clk;
      reg  [7:0]  row;
      reg  [31:0] distance;
      reg         parity;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (replace_result & (replace_write_pointer == entry)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        row      <= check_result_row;
        distance <= check_result_distance;
        parity   <= check_result_parity;
      end

      assign replace_rows[entry]      = row;
      assign replace_distances[entry] = distance;
      assign replace_parities[entry]  = parity;
    end
  endgenerate

  assign replace_row      = replace_rows[replace_read_pointer];
  assign replace_distance = replace_distances[replace_read_pointer];
  assign replace_parity   = replace_parities[replace_read_pointer];

  assign replace_busy = replace_waiting | compare_replace | (write_valid & write_replace);

endmodule
