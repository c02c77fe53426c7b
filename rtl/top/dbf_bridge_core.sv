// Core half of the configuration bridge, with the configuration registers.
// A request is copied when it is accepted, decoded, and acknowledged until the request
// falls, and busy covers all of that. A library write is a read-modify-write whose merged
// word reaches the macro only when the acknowledge falls, so a core reset before then
// leaves the library unchanged and turns the response into an ERROR. After a core reset
// we accept nothing until the AHB half has acknowledged the reset and the request is low,
// so a request answered with ERROR is never carried out later.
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
  output logic         access_stage,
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
  logic        write_staged;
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

  assign accept = state == IDLE && request_sync && !ack && !reset_pending && !reset_ack_sync;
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
  assign access_stage = state == LIBRARY && wait_count == 2'd2 && command_write && !bist_en;
  assign access_write = state == RESPOND && !request_sync && write_staged && !bist_en;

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
      busy <= request_sync || state != IDLE || ack;
    end
  end

  // Command sequence
  logic        respond;
  logic        response_error;
  logic [31:0] response_data;

  always_comb begin
    respond = 1'b0;
    response_error = 1'b0;
    response_data = library_lane;
    if (state == DECODE) begin
      if (command_library) begin
        respond = bist_en;
        response_error = 1'b1;
      end else begin
        respond = 1'b1;
        case (command_register)
          REG_ID: begin
            response_data = ID_VALUE;
          end
          REG_STEER: begin
            response_data = {30'd0, steer};
          end
          REG_BAND_SWITCH: begin
            response_data = {31'd0, band};
            response_error = command_write && switch_refused;
          end
          REG_STATUS: begin
            response_data = {24'd0, bank, 2'd0, weights_known, switch_running};
          end
        endcase
      end
    end else if (state == LIBRARY && wait_count == 2'd2) begin
      respond = 1'b1;
      response_error = bist_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (access_read) begin
            state <= LIBRARY;
            wait_count <= '0;
          end
        end
        LIBRARY: begin
          // Word in the broadcast register three cycles after the read request
          wait_count <= wait_count + 2'd1;
          if (respond) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer <= '0;
      band <= 1'b0;
    end else begin
      if (state == DECODE && !command_library && command_write && command_register == REG_STEER) begin
        steer <= command_wdata[1:0];
      end
      if (switch_start) begin
        band <= command_wdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_staged <= 1'b0;
    end else if (access_stage) begin
      write_staged <= 1'b1;
    end else if (state == RESPOND && !request_sync) begin
      write_staged <= 1'b0;
    end
  end

  // Response
  // The acknowledge falls only with the request, also in a core reset, and the AHB half
  // takes the response when it sees the acknowledge fall. A core reset while the
  // acknowledge is high therefore makes that response an ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (ack) begin
        error <= 1'b1;
      end
    end else if (respond) begin
      rdata <= response_data;
      error <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack <= 1'b0;
    end else if (rst_n && respond) begin
      ack <= 1'b1;
    end
  end

endmodule
