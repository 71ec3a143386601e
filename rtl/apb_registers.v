module apb_registers #(
  parameter BUCKET_COUNT = 32
) (
  input  wire        pclk,
  input  wire        preset,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  // handshake with the core, held while the request is high
  output reg         request,
  output reg         request_write,
  output reg  [4:0]  request_index,
  output reg  [4:0]  request_data,
  input  wire        acknowledge,
  input  wire        core_active,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam [31:0] IDENTITY = 32'h4453_0100 | BUCKET_COUNT;

  localparam RECOVER = 2'd0;
  localparam IDLE = 2'd1;
  localparam BUSY = 2'd2;

  wire acknowledge_sync;
  wire core_active_sync;

  synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .reset    (preset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_core_active_sync (
    .clk      (pclk),
    .reset    (preset),
    .data_in  (core_active),
    .data_out (core_active_sync)
  );

  // address decode
  wire [4:0] index = apb_paddr[6:2];
  wire       in_range = apb_paddr[11:7] == 5'd0;
  wire       is_identity = in_range && index == 5'd0;
  wire       is_config = in_range && index == 5'd1;
  wire       is_status = in_range && (index == 5'd2 || index == 5'd3 || index == 5'd4);
  wire       is_counter = in_range && index >= 5'd8 && index <= 5'd17;
  wire       width_legal = apb_pwdata[31:5] == 27'd0 && apb_pwdata[4:0] != 5'd0;
  wire       core_read = !apb_pwrite && (is_config || is_status || is_counter);
  wire       core_write = apb_pwrite && is_config && width_legal;
  wire       access = apb_psel && apb_penable && !apb_pready;

  reg [1:0] state;
  reg [1:0] recover_count;

  always @(posedge pclk) begin
    if (preset) begin
      state <= RECOVER;
      recover_count <= 2'd0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;

      case (state)
        IDLE: begin
          if (access) begin
            if (is_identity && !apb_pwrite) begin
              apb_pready <= 1'b1;
              apb_prdata <= IDENTITY;
            end else if (!(core_read || core_write)) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (!core_active_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (!acknowledge_sync) begin
              request <= 1'b1;
              state <= BUSY;
            end
          end
        end

        BUSY: begin
          if (!core_active_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_error ? 32'd0 : response_data;
            state <= IDLE;
          end
        end

        // the synchronizers refill before the acknowledge is trusted low
        default: begin
          if (recover_count != 2'd3)
            recover_count <= recover_count + 2'd1;
          else if (!acknowledge_sync)
            state <= IDLE;
        end
      endcase
    end
  end

  // request fields, stable while the request is high
  always @(posedge pclk) begin
    if (state == IDLE) begin
      request_write <= apb_pwrite;
      request_index <= index;
      request_data <= apb_pwdata[4:0];
    end
  end

endmodule
