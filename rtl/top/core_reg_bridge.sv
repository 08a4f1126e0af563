// Core side of the register port: handshake, address decode and the channel register bus.
module core_reg_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,   // asserted with the raw reset at once
  // handshake from the fabric side
  input  logic             req,           // clk_fabric
  input  logic [13:0]      req_addr,      // clk_fabric, held while req is high
  input  logic             req_write,     // clk_fabric, held while req is high
  input  logic [31:0]      req_wdata,     // clk_fabric, held while req is high
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             core_ready,
  input  logic             clear_done,
  // command to the top units
  output logic [13:0]      cmd_addr,      // byte address bits 15:2
  output logic             cmd_write,
  output logic [31:0]      cmd_wdata,
  output logic             top_write,
  input  logic [31:0]      top_rdata,
  output logic [1:0]       cfg_start,
  input  logic [1:0]       cfg_done,
  input  logic [1:0][31:0] cfg_rdata,
  output logic [1:0]       log_start,
  input  logic [1:0]       log_done,
  input  logic [1:0][23:0] log_rdata,
  // channel pins
  input  logic [3:0]       chan_ready,
  output logic [3:0]       reg_sel,
  output logic             reg_wr,
  output logic             reg_rd,
  output logic [7:0]       reg_addr,
  output logic [15:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][15:0] reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    WAIT_CHANNEL,
    WAIT_MEMORY,
    ANSWER
  } state_t;

  state_t           state;
  logic             req_sync;
  logic             armed;
  logic [3:0]       chan_ready_q;
  logic             ready;
  logic [3:0]       reg_ack_q;
  logic [3:0][15:0] reg_rdata_q;

  logic             start;
  logic             page_top;
  logic             page_chan;
  logic             page_cfg;
  logic             page_log;
  logic [1:0]       chan;
  logic             cfg_beam;
  logic             log_beam;
  logic             memory_done;
  logic [31:0]      memory_rdata;

  // REQUEST SYNCHRONIZER
  tfb_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // A request that was open across a core reset must not be performed, so the
  // bridge waits to see the request low once after each reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  // CHANNEL PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ready_q <= '0;
      reg_ack_q    <= '0;
      reg_rdata_q  <= '0;
      ready        <= 1'b0;
    end else begin
      chan_ready_q <= chan_ready;
      reg_ack_q    <= reg_ack;
      reg_rdata_q  <= reg_rdata;
      ready        <= clear_done && (chan_ready_q == 4'hf);
    end
  end

  // CORE READY LEVEL
  // The fabric side's copy of ready falls with the raw reset at once, so that
  // a transfer ends with ERROR even while clk_core is stopped. The bridge
  // itself uses ready, which changes only at clock edges.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done && (chan_ready_q == 4'hf);
    end
  end

  // ADDRESS DECODE
  assign page_top  = (cmd_addr[13:6] == 8'h01);
  assign page_chan = (cmd_addr[13:10] == 4'h1);
  assign page_cfg  = (cmd_addr[13:10] == 4'h4);
  assign page_log  = (cmd_addr[13:11] == 3'b100);
  assign chan      = cmd_addr[9:8];
  assign cfg_beam  = cmd_addr[9];
  assign log_beam  = cmd_addr[10];

  assign start     = (state == IDLE) && armed && req_sync && ready;
  assign top_write = (state == DISPATCH) && page_top && cmd_write;

  always_comb begin
    cfg_start = '0;
    log_start = '0;
    if (state == DISPATCH && page_cfg)
      cfg_start[cfg_beam] = 1'b1;
    if (state == DISPATCH && page_log && !cmd_write)
      log_start[log_beam] = 1'b1;
  end

  assign memory_done  = page_cfg ? cfg_done[cfg_beam] : log_done[log_beam];
  assign memory_rdata = page_cfg ? cfg_rdata[cfg_beam] : {8'd0, log_rdata[log_beam]};

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      cmd_addr  <= '0;
      cmd_write <= 1'b0;
      cmd_wdata <= '0;
      reg_sel   <= '0;
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_sel <= '0;
      reg_wr  <= 1'b0;
      reg_rd  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            cmd_addr  <= req_addr;
            cmd_write <= req_write;
            cmd_wdata <= req_wdata;
            state     <= DISPATCH;
          end
        end

        DISPATCH: begin
          if (page_top) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end else if (page_chan) begin
            reg_sel[chan] <= 1'b1;
            reg_wr        <= cmd_write;
            reg_rd        <= !cmd_write;
            reg_addr      <= cmd_addr[7:0];
            reg_wdata     <= cmd_wdata[15:0];
            state         <= WAIT_CHANNEL;
          end else if (page_cfg || (page_log && !cmd_write)) begin
            state <= WAIT_MEMORY;
          end else begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        WAIT_CHANNEL: begin
          if (reg_ack_q[chan]) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        WAIT_MEMORY: begin
          if (memory_done) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // No reset, because the fabric side may still take an acknowledge that was raised before
  // a core reset, and then it must get the data of that access.
  always_ff @(posedge clk) begin
    if (state == DISPATCH && page_top)
      ack_rdata <= top_rdata;
    else if (state == DISPATCH && !page_chan && !page_cfg && !(page_log && !cmd_write))
      ack_rdata <= '0;
    else if (state == WAIT_CHANNEL && reg_ack_q[chan])
      ack_rdata <= {16'd0, reg_rdata_q[chan]};
    else if (state == WAIT_MEMORY && memory_done)
      ack_rdata <= memory_rdata;
  end

endmodule
