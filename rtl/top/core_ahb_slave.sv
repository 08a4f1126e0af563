// AHB-Lite slave on clk_fabric with the request side of the core handshake.
module core_ahb_slave (
  input  logic        clk,            // clk_fabric
  input  logic        rst_n,          // rst_fabric_n, released in step with clk_fabric
  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  // handshake
  output logic        req,
  output logic [13:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,            // clk_core
  input  logic [31:0] ack_rdata,      // clk_core, held while ack is high
  input  logic        core_ready      // clk_core
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4231;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        ready_sync;

  logic        accept;
  logic        bad_format;
  logic        fabric_reg;
  logic        core_access;
  logic        open_request;
  logic [31:0] fabric_rdata;

  // SYNCHRONIZERS
  // Neither has a reset, so both show the core's levels in the first cycle after a fabric reset.
  tfb_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  tfb_sync2 u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ADDRESS PHASE
  assign accept       = hsel && htrans[1] && hready && hreadyout;
  assign bad_format   = (hsize != 3'd2) || (haddr[1:0] != 2'd0);
  assign fabric_reg   = (haddr[15:3] == 13'd0);
  assign core_access  = accept && !bad_format && !fabric_reg && ready_sync;
  assign fabric_rdata = haddr[2] ? {31'd0, ready_sync} : ID_VALUE;

  // A new request waits for the acknowledge of the previous one to be seen low.
  assign open_request = (state == WAIT_ACK_LOW) && ready_sync && !ack_sync;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      req       <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (accept) begin
            if (bad_format || (!fabric_reg && !ready_sync)) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (fabric_reg) begin
              if (!hwrite)
                hrdata <= fabric_rdata;
            end else begin
              state     <= WAIT_ACK_LOW;
              hreadyout <= 1'b0;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            state     <= IDLE;
            req       <= 1'b0;
            hreadyout <= 1'b1;
            hrdata    <= ack_rdata;
          end else if (!ready_sync) begin
            state <= ERROR_FIRST;
            req   <= 1'b0;
            hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST CONTENTS
  // Not reset, so they stay constant across a fabric reset while the core may still use them.
  always_ff @(posedge clk) begin
    if (core_access) begin
      req_addr  <= haddr[15:2];
      req_write <= hwrite;
    end
    if (open_request)
      req_wdata <= hwdata;
  end

endmodule
