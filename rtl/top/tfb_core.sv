// Fulgurite-TFB core: four damper channels with the configuration memories, tune tracker and register port of the top.
module tfb_core (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic [13:0] adc0_data,
  input  logic        adc0_valid,
  input  logic        adc0_turn,
  input  logic        adc0_phase,
  input  logic [13:0] adc1_data,
  input  logic        adc1_valid,
  input  logic        adc1_turn,
  input  logic        adc1_phase,
  input  logic [13:0] adc2_data,
  input  logic        adc2_valid,
  input  logic        adc2_turn,
  input  logic        adc2_phase,
  input  logic [13:0] adc3_data,
  input  logic        adc3_valid,
  input  logic        adc3_turn,
  input  logic        adc3_phase,
  output logic [15:0] dac0_kick,
  output logic        dac0_valid,
  output logic        dac0_phase,
  output logic [15:0] dac1_kick,
  output logic        dac1_valid,
  output logic        dac1_phase,
  output logic [15:0] dac2_kick,
  output logic        dac2_valid,
  output logic        dac2_phase,
  output logic [15:0] dac3_kick,
  output logic        dac3_valid,
  output logic        dac3_phase,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_rst_n;

  // CHANNEL PINS
  logic [3:0]       cfg_valid;
  logic [1:0][13:0] cfg_gain;
  logic [1:0]       cfg_excite;
  logic [1:0]       cfg_witness;
  logic [3:0]       bunch_valid;
  logic [3:0]       bunch_turn;
  logic [3:0][9:0]  bunch_slot;
  logic [3:0]       wph_valid;
  logic [3:0]       wph_turn;
  logic [3:0][15:0] wph_i;
  logic [3:0][15:0] wph_q;
  logic [3:0]       osc_load;
  logic [3:0][23:0] osc_freq;
  logic [3:0]       reg_sel;
  logic             reg_wr;
  logic             reg_rd;
  logic [7:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][15:0] reg_rdata;
  logic [3:0]       chan_ready;

  // HANDSHAKE
  logic             req;
  logic [13:0]      req_addr;
  logic             req_write;
  logic [31:0]      req_wdata;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             core_ready;

  // CORE REGISTER BUS
  logic [13:0]      cmd_addr;
  logic             cmd_write;
  logic [31:0]      cmd_wdata;
  logic             top_write;
  logic [31:0]      top_rdata;
  logic [1:0]       cfg_start;
  logic [1:0]       cfg_done;
  logic [1:0][31:0] cfg_rdata;
  logic [1:0]       log_start;
  logic [1:0]       log_done;
  logic [1:0][23:0] log_rdata;

  // CLEAR
  logic             clear_active;
  logic [8:0]       clear_row;
  logic [1:0]       channel_read;

  // TRACKER
  logic [3:0]       pending;
  logic [3:0][25:0] closed_si;
  logic [3:0][25:0] closed_sq;
  logic [3:0]       closed_any;
  logic [3:0]       take;
  logic [1:0]       log_write;
  logic [3:0]       enable;
  logic [15:0]      kp;
  logic [15:0]      ki;
  logic [15:0]      mag_min;
  logic [3:0][15:0] target;
  logic [3:0][23:0] base_freq;
  logic [3:0][31:0] integ;
  logic [1:0]       log_freeze;
  logic [1:0][8:0]  log_pointer;
  logic [3:0]       turn_seen;
  logic             update;
  logic [1:0]       update_chan;
  logic             update_hold;
  logic [23:0]      update_freq;
  logic [31:0]      update_integ;

  // CORE RESET
  // The core-domain registers enter reset on a clock edge. The core-ready
  // level for the register port falls at once instead, also with clk_core
  // stopped.
  logic ready_rst_n;

  tfb_reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tfb_reset_sync_async u_ready_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ready_rst_n)
  );

  // REGISTER PORT
  core_ahb_slave u_ahb (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready)
  );

  core_reg_bridge u_bridge (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ready_rst_n  (ready_rst_n),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .core_ready   (core_ready),
    .clear_done   (!clear_active),
    .cmd_addr     (cmd_addr),
    .cmd_write    (cmd_write),
    .cmd_wdata    (cmd_wdata),
    .top_write    (top_write),
    .top_rdata    (top_rdata),
    .cfg_start    (cfg_start),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .log_start    (log_start),
    .log_done     (log_done),
    .log_rdata    (log_rdata),
    .chan_ready   (chan_ready),
    .reg_sel      (reg_sel),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // MEMORY CLEAR
  core_clear u_clear (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .stall   (channel_read != 2'b00),
    .active  (clear_active),
    .row     (clear_row)
  );

  // CONFIGURATION AND LOG MEMORIES
  for (genvar b = 0; b < 2; b++) begin : g_beam
    core_cfg_mem u_cfg (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .bunch_valid  (bunch_valid[2*b+1:2*b]),
      .bunch_turn   (bunch_turn[2*b+1:2*b]),
      .bunch_slot   (bunch_slot[2*b+1:2*b]),
      .turn_seen    (turn_seen[2*b+1:2*b]),
      .cfg_valid    (cfg_valid[2*b+1:2*b]),
      .cfg_gain     (cfg_gain[b]),
      .cfg_excite   (cfg_excite[b]),
      .cfg_witness  (cfg_witness[b]),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .channel_read (channel_read[b]),
      .bus_start    (cfg_start[b]),
      .bus_write    (cmd_write),
      .bus_word     (cmd_addr[8:0]),
      .bus_wdata    (cmd_wdata),
      .bus_done     (cfg_done[b]),
      .bus_rdata    (cfg_rdata[b])
    );

    core_tune_log u_log (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .log_write    (log_write[b]),
      .freeze       (log_freeze[b]),
      .freq_even    (osc_freq[2*b]),
      .freq_odd     (osc_freq[2*b+1]),
      .pointer      (log_pointer[b]),
      .bus_start    (log_start[b]),
      .bus_row      (cmd_addr[9:1]),
      .bus_upper    (cmd_addr[0]),
      .bus_done     (log_done[b]),
      .bus_rdata    (log_rdata[b])
    );
  end

  // TUNE TRACKER
  for (genvar k = 0; k < 4; k++) begin : g_witness
    core_witness_sum u_sum (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .wph_valid  (wph_valid[k]),
      .wph_turn   (wph_turn[k]),
      .wph_i      (wph_i[k]),
      .wph_q      (wph_q[k]),
      .take       (take[k]),
      .pending    (pending[k]),
      .closed_si  (closed_si[k]),
      .closed_sq  (closed_sq[k]),
      .closed_any (closed_any[k])
    );
  end

  core_track_engine u_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pending      (pending),
    .closed_si    (closed_si),
    .closed_sq    (closed_sq),
    .closed_any   (closed_any),
    .take         (take),
    .log_write    (log_write),
    .enable       (enable),
    .kp           (kp),
    .ki           (ki),
    .mag_min      (mag_min),
    .target       (target),
    .base_freq    (base_freq),
    .integ        (integ),
    .update       (update),
    .update_chan  (update_chan),
    .update_hold  (update_hold),
    .update_freq  (update_freq),
    .update_integ (update_integ)
  );

  core_track_regs u_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write        (top_write),
    .offset       (cmd_addr[5:0]),
    .wdata        (cmd_wdata),
    .rdata        (top_rdata),
    .enable       (enable),
    .kp           (kp),
    .ki           (ki),
    .mag_min      (mag_min),
    .base_freq    (base_freq),
    .target       (target),
    .log_freeze   (log_freeze),
    .update       (update),
    .update_chan  (update_chan),
    .update_hold  (update_hold),
    .update_freq  (update_freq),
    .update_integ (update_integ),
    .integ        (integ),
    .osc_load     (osc_load),
    .osc_freq     (osc_freq),
    .log_pointer  (log_pointer),
    .turn_seen    (turn_seen)
  );

  // CHANNELS
  // Channels 0 and 1 are beam 0, channels 2 and 3 beam 1. Each takes the raw core reset
  // and synchronizes it on its own, so no reset net is timed along the strip.
  tfb_channel u_chan0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc_data    (adc0_data),
    .adc_valid   (adc0_valid),
    .adc_turn    (adc0_turn),
    .adc_phase   (adc0_phase),
    .dac_kick    (dac0_kick),
    .dac_valid   (dac0_valid),
    .dac_phase   (dac0_phase),
    .cfg_valid   (cfg_valid[0]),
    .cfg_gain    (cfg_gain[0]),
    .cfg_excite  (cfg_excite[0]),
    .cfg_witness (cfg_witness[0]),
    .bunch_valid (bunch_valid[0]),
    .bunch_turn  (bunch_turn[0]),
    .bunch_slot  (bunch_slot[0]),
    .wph_valid   (wph_valid[0]),
    .wph_turn    (wph_turn[0]),
    .wph_i       (wph_i[0]),
    .wph_q       (wph_q[0]),
    .osc_load    (osc_load[0]),
    .osc_freq    (osc_freq[0]),
    .reg_sel     (reg_sel[0]),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[0]),
    .reg_rdata   (reg_rdata[0]),
    .chan_ready  (chan_ready[0]),
    .chan_id     (2'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  tfb_channel u_chan1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc_data    (adc1_data),
    .adc_valid   (adc1_valid),
    .adc_turn    (adc1_turn),
    .adc_phase   (adc1_phase),
    .dac_kick    (dac1_kick),
    .dac_valid   (dac1_valid),
    .dac_phase   (dac1_phase),
    .cfg_valid   (cfg_valid[1]),
    .cfg_gain    (cfg_gain[0]),
    .cfg_excite  (cfg_excite[0]),
    .cfg_witness (cfg_witness[0]),
    .bunch_valid (bunch_valid[1]),
    .bunch_turn  (bunch_turn[1]),
    .bunch_slot  (bunch_slot[1]),
    .wph_valid   (wph_valid[1]),
    .wph_turn    (wph_turn[1]),
    .wph_i       (wph_i[1]),
    .wph_q       (wph_q[1]),
    .osc_load    (osc_load[1]),
    .osc_freq    (osc_freq[1]),
    .reg_sel     (reg_sel[1]),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[1]),
    .reg_rdata   (reg_rdata[1]),
    .chan_ready  (chan_ready[1]),
    .chan_id     (2'd1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  tfb_channel u_chan2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc_data    (adc2_data),
    .adc_valid   (adc2_valid),
    .adc_turn    (adc2_turn),
    .adc_phase   (adc2_phase),
    .dac_kick    (dac2_kick),
    .dac_valid   (dac2_valid),
    .dac_phase   (dac2_phase),
    .cfg_valid   (cfg_valid[2]),
    .cfg_gain    (cfg_gain[1]),
    .cfg_excite  (cfg_excite[1]),
    .cfg_witness (cfg_witness[1]),
    .bunch_valid (bunch_valid[2]),
    .bunch_turn  (bunch_turn[2]),
    .bunch_slot  (bunch_slot[2]),
    .wph_valid   (wph_valid[2]),
    .wph_turn    (wph_turn[2]),
    .wph_i       (wph_i[2]),
    .wph_q       (wph_q[2]),
    .osc_load    (osc_load[2]),
    .osc_freq    (osc_freq[2]),
    .reg_sel     (reg_sel[2]),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[2]),
    .reg_rdata   (reg_rdata[2]),
    .chan_ready  (chan_ready[2]),
    .chan_id     (2'd2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  tfb_channel u_chan3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc_data    (adc3_data),
    .adc_valid   (adc3_valid),
    .adc_turn    (adc3_turn),
    .adc_phase   (adc3_phase),
    .dac_kick    (dac3_kick),
    .dac_valid   (dac3_valid),
    .dac_phase   (dac3_phase),
    .cfg_valid   (cfg_valid[3]),
    .cfg_gain    (cfg_gain[1]),
    .cfg_excite  (cfg_excite[1]),
    .cfg_witness (cfg_witness[1]),
    .bunch_valid (bunch_valid[3]),
    .bunch_turn  (bunch_turn[3]),
    .bunch_slot  (bunch_slot[3]),
    .wph_valid   (wph_valid[3]),
    .wph_turn    (wph_turn[3]),
    .wph_i       (wph_i[3]),
    .wph_q       (wph_q[3]),
    .osc_load    (osc_load[3]),
    .osc_freq    (osc_freq[3]),
    .reg_sel     (reg_sel[3]),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[3]),
    .reg_rdata   (reg_rdata[3]),
    .chan_ready  (chan_ready[3]),
    .chan_id     (2'd3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );
  // TEST
  // The top's own chains are stitched after placement.
  assign scan_out[3:0] = 4'd0;

endmodule
