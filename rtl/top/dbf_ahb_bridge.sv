// AHB-Lite slave half of the configuration bridge, on hclk.
// Every selected transfer is captured, checked for the errors that its address alone
// decides, and handed to the core half by a four-phase request and acknowledge. The data
// phase is held with hreadyout low until the acknowledge has fallen, and the response is
// taken then, so writes are not posted and one transfer's answer can never complete the
// next. A core reset reaches us through its own handshake (core_reset_pending,
// reset_ack), which stretches it here to at least three hclk periods.
module dbf_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [14:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        request,
  output logic [12:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic        reset_ack,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        core_busy,
  input  logic        core_reset_pending
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] FIRST   = 3'd1;
  localparam logic [2:0] HOLD    = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;
  localparam logic [2:0] ERROR_1 = 3'd5;
  localparam logic [2:0] ERROR_2 = 3'd6;

  logic [2:0] state;
  logic       local_error;
  logic       wait_idle;
  logic [1:0] settle;
  logic       ack_sync;
  logic       busy_sync;
  logic       pending_sync;

  // Core status into hclk
  dbf_sync #(.WIDTH(3)) u_core_sync (
    .clk (hclk),
    .d   ({core_ack, core_busy, core_reset_pending}),
    .q   ({ack_sync, busy_sync, pending_sync})
  );

  // Address-phase decode
  logic capture;
  logic word_access;
  logic library_access;
  logic register_access;
  logic read_only;
  logic core_reset_seen;

  assign capture = hsel && hready && htrans[1];
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign library_access = !haddr[14];
  assign register_access = haddr[14:4] == 11'h400;
  assign read_only = register_access && (haddr[3:2] == 2'd0 || haddr[3:2] == 2'd3);
  assign core_reset_seen = pending_sync || reset_ack;

  always_ff @(posedge hclk) begin
    if (capture) begin
      request_address <= haddr[14:2];
      request_write <= hwrite;
      local_error <= !word_access || !(library_access || register_access) || (hwrite && read_only);
    end
  end

  // Write data, taken at the end of the first data-phase cycle
  always_ff @(posedge hclk) begin
    if (state == FIRST && request_write) begin
      request_wdata <= hwdata;
    end
  end

  // Core reset acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= pending_sync;
    end
  end

  // Transfer sequence
  // After hresetn we also let settle run out before trusting busy, so that a request
  // dropped by the reset has had time to show up in busy.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      wait_idle <= 1'b1;
      settle <= 2'd3;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (wait_idle && settle == 2'd0 && !busy_sync) begin
        wait_idle <= 1'b0;
      end

      case (state)
        FIRST: begin
          if (local_error || core_reset_seen) begin
            state <= ERROR_1;
            hresp <= 1'b1;
            wait_idle <= 1'b1;
          end else if (wait_idle) begin
            state <= HOLD;
          end else begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        HOLD: begin
          if (core_reset_seen) begin
            state <= ERROR_1;
            hresp <= 1'b1;
            wait_idle <= 1'b1;
          end else if (!wait_idle) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            request <= 1'b0;
          end else if (pending_sync) begin
            state <= ERROR_1;
            request <= 1'b0;
            hresp <= 1'b1;
            wait_idle <= 1'b1;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            hrdata <= core_rdata;
            if (core_error) begin
              state <= ERROR_1;
              hresp <= 1'b1;
              wait_idle <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
        ERROR_1: begin
          state <= ERROR_2;
          hreadyout <= 1'b1;
        end
        ERROR_2: begin
          state <= IDLE;
          hresp <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (capture) begin
        state <= FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end
    end
  end

endmodule
