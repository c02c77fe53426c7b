// Core half of the configuration bridge, with the configuration registers.
// A request from the AHB half is copied when it is accepted and then decoded here, and
// the acknowledge is held until the request has fallen. busy stays high from the moment
// a request is seen until the acknowledge has fallen. After a core reset we accept
// nothing until the AHB half has acknowledged the reset and the request is low, so a
// request that the AHB half answered with ERROR is never carried out afterwards.
module dbf_bridge_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic [12:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  input  logic         reset_ack,
  output logic         ack,
  output logic         error,
  output logic [31:0]  rdata,
  output logic         busy,
  output logic         reset_pending,
  output logic [1:0]   steer,
  output logic         switch_start,
  output logic         switch_band,
  input  logic         switch_running,
  input  logic         switch_reading,
  input  logic         weights_known,
  input  logic [3:0]   bank,
  input  logic         bist_en,
  output logic         access_read,
  output logic         access_write,
  output logic         access_band,
  output logic [7:0]   access_address,
  output logic [7:0]   access_lane,
  output logic [31:0]  access_wdata,
  input  logic [255:0] library_word
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] DECODE  = 2'd1;
  localparam logic [1:0] LIBRARY = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  localparam logic [1:0] REG_ID          = 2'd0;
  localparam logic [1:0] REG_STEER       = 2'd1;
  localparam logic [1:0] REG_BAND_SWITCH = 2'd2;
  localparam logic [1:0] REG_STATUS      = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h44424631;

  logic        request_sync;
  logic        reset_ack_sync;
  logic [1:0]  state;
  logic [12:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic [1:0]  wait_count;
  logic [7:0]  lane_select;
  logic        band;

  // Request into core_clk
  dbf_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .d   ({request, reset_ack}),
    .q   ({request_sync, reset_ack_sync})
  );

  // Command fields
  logic       accept;
  logic       command_library;
  logic [1:0] command_register;
  logic       switch_refused;
  logic [31:0] library_lane;

  assign accept = state == IDLE && request_sync && !reset_pending && !reset_ack_sync;
  assign command_library = !command_address[12];
  assign command_register = command_address[1:0];
  assign switch_refused = switch_running || bist_en;
  // Lane of a library word, by a one-hot select taken while decoding
  always_comb begin
    library_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      library_lane = library_lane | (library_word[32*lane +: 32] & {32{lane_select[lane]}});
    end
  end

  assign access_band = command_address[11];
  assign access_address = command_address[10:3];
  assign access_lane = lane_select;
  assign access_wdata = command_wdata;

  // Library and band-switch requests, straight to the library port registers
  assign switch_start = state == DECODE && !command_library && command_register == REG_BAND_SWITCH
                        && command_write && !switch_refused;
  assign switch_band = command_wdata[0];
  assign access_read = state == DECODE && command_library && !bist_en && !switch_reading;
  assign access_write = state == LIBRARY && wait_count == 2'd2 && command_write && !bist_en;

  // Acceptance copies the request
  always_ff @(posedge clk) begin
    if (accept) begin
      command_address <= request_address;
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      lane_select <= 8'd1 << command_address[2:0];
    end
  end

  // Reset handshake with the AHB half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else if (reset_ack_sync && !request_sync) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request_sync || state != IDLE;
    end
  end

  // Command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      wait_count <= '0;
      steer <= '0;
      band <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (command_library) begin
            if (bist_en) begin
              state <= RESPOND;
              ack <= 1'b1;
              error <= 1'b1;
            end else if (!switch_reading) begin
              state <= LIBRARY;
              wait_count <= '0;
            end
          end else begin
            state <= RESPOND;
            ack <= 1'b1;
            case (command_register)
              REG_ID: begin
                rdata <= ID_VALUE;
              end
              REG_STEER: begin
                rdata <= {30'd0, steer};
                if (command_write) begin
                  steer <= command_wdata[1:0];
                end
              end
              REG_BAND_SWITCH: begin
                rdata <= {31'd0, band};
                if (command_write) begin
                  if (switch_refused) begin
                    error <= 1'b1;
                  end else begin
                    band <= command_wdata[0];
                  end
                end
              end
              REG_STATUS: begin
                rdata <= {24'd0, bank, 2'd0, weights_known, switch_running};
              end
            endcase
          end
        end
        LIBRARY: begin
          // Word valid in the broadcast register three cycles after the read request
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= RESPOND;
            ack <= 1'b1;
            error <= bist_en;
            rdata <= library_lane;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            ack <= 1'b0;
            error <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
