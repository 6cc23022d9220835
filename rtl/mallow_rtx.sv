// Mallow-RTX top: G.998.4 retransmission engine with its register port.

// The derivative with the planned window sets this in its design description.
`ifndef MRTX_TX_WINDOW
`define MRTX_TX_WINDOW 48
`endif

module mallow_rtx #(
  parameter int TX_WINDOW = `MRTX_TX_WINDOW
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic [7:0]  tps_tx_data,
  input  logic        tps_tx_valid,
  input  logic        tps_tx_sop,
  output logic        tps_tx_ready,
  output logic [7:0]  tps_rx_data,
  output logic        tps_rx_valid,
  output logic        tps_rx_sop,
  input  logic        tps_rx_ready,
  input  logic        pms_tx_req,
  output logic        pms_tx_ready,
  input  logic        pms_tx_sym,
  output logic [7:0]  pms_tx_data,
  output logic        pms_tx_valid,
  output logic        pms_tx_sod,
  input  logic [23:0] rrc_rx_word,
  input  logic        rrc_rx_valid,
  output logic [23:0] rrc_tx_word,
  output logic        rrc_tx_valid,
  input  logic [7:0]  pms_rx_data,
  input  logic        pms_rx_valid,
  input  logic        pms_rx_sod,
  input  logic        pms_rx_sym,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS

  logic rst_n;           // clk_core
  logic rst_reg_sync_n;  // clk_reg

  mrtx_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  mrtx_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // SCAN

  // The chains are stitched after placement
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // REGISTER PORT AND MAP

  logic        access_strobe;
  logic        access_write;
  logic [13:0] access_address;
  logic [7:0]  access_wdata;
  logic [31:0] access_rdata;
  logic [7:0]  cfg_dtu_size;
  logic [5:0]  cfg_delay_bound;
  logic [5:0]  cfg_retx_holdoff;
  logic [1:0]  cfg_rrc_max_errors;
  logic        cfg_tx_enable;
  logic        cfg_rx_enable;
  logic        tx_idle;
  logic        rx_idle;
  logic [7:0]  tx_events;
  logic [9:0]  rx_events;

  mrtx_reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .access_strobe  (access_strobe),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  mrtx_registers u_registers (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .access_strobe      (access_strobe),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .tx_idle            (tx_idle),
    .rx_idle            (rx_idle),
    .tx_events          (tx_events),
    .rx_events          (rx_events),
    .cfg_dtu_size       (cfg_dtu_size),
    .cfg_delay_bound    (cfg_delay_bound),
    .cfg_retx_holdoff   (cfg_retx_holdoff),
    .cfg_rrc_max_errors (cfg_rrc_max_errors),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_rx_enable      (cfg_rx_enable)
  );

  // TRANSMIT

  localparam int TX_SLOT_BITS = $clog2(TX_WINDOW);

  logic                    tx_alloc_ready;
  logic [TX_SLOT_BITS-1:0] tx_alloc_slot;
  logic [7:0]              tx_symbol_count;
  logic                    tx_close_request;
  logic                    tx_close_valid;
  logic [TX_SLOT_BITS-1:0] tx_close_slot;
  logic [7:0]              tx_close_sid;
  logic [7:0]              tx_close_timestamp;
  logic                    tx_built_valid;
  logic [TX_SLOT_BITS-1:0] tx_built_slot;
  logic                    tx_framer_busy;
  logic                    tx_write_valid;
  logic [TX_SLOT_BITS-1:0] tx_write_slot;
  logic [4:0]              tx_write_word;
  logic [31:0]             tx_write_data;
  logic [TX_WINDOW-1:0]    tx_eligible_next;
  logic [TX_WINDOW-1:0]    tx_live_not_acked;
  logic [TX_WINDOW-1:0]    tx_tail_mask;
  logic                    tx_new_ready;
  logic [TX_WINDOW-1:0]    tx_unsent_onehot;
  logic [TX_SLOT_BITS-1:0] tx_unsent_slot;
  logic                    tx_pick_request;
  logic [TX_WINDOW-1:0]    tx_pick_onehot;
  logic                    tx_pick_data;
  logic                    tx_pick_new;
  logic                    tx_pick_idle;
  logic [TX_SLOT_BITS-1:0] tx_pick_slot;
  logic                    tx_read_valid;
  logic [TX_SLOT_BITS-1:0] tx_read_slot;
  logic [4:0]              tx_read_word;
  logic [31:0]             tx_read_data;
  logic                    tx_symbol;
  logic                    tx_read_active;
  logic                    tx_output_busy;
  logic                    tx_event_built;
  logic                    tx_event_sent;
  logic                    tx_event_retransmit;
  logic                    tx_event_idle;
  logic                    tx_event_expired;
  logic                    tx_event_acked;
  logic                    tx_event_rrc_corrected;
  logic                    tx_event_rrc_discarded;

  assign tx_events = {
    tx_event_rrc_discarded,
    tx_event_rrc_corrected,
    tx_event_acked,
    tx_event_expired,
    tx_event_idle,
    tx_event_retransmit,
    tx_event_sent,
    tx_event_built
  };

  mrtx_tx_framer #(.TX_WINDOW(TX_WINDOW)) u_tx_framer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .tps_tx_data     (tps_tx_data),
    .tps_tx_valid    (tps_tx_valid),
    .tps_tx_sop      (tps_tx_sop),
    .tps_tx_ready    (tps_tx_ready),
    .cfg_tx_enable   (cfg_tx_enable),
    .cfg_dtu_size    (cfg_dtu_size),
    .alloc_ready     (tx_alloc_ready),
    .alloc_slot      (tx_alloc_slot),
    .symbol_count    (tx_symbol_count),
    .close_request   (tx_close_request),
    .close_valid     (tx_close_valid),
    .close_slot      (tx_close_slot),
    .close_sid       (tx_close_sid),
    .close_timestamp (tx_close_timestamp),
    .built_valid     (tx_built_valid),
    .built_slot      (tx_built_slot),
    .framer_busy     (tx_framer_busy),
    .write_valid     (tx_write_valid),
    .write_slot      (tx_write_slot),
    .write_word      (tx_write_word),
    .write_data      (tx_write_data)
  );

  mrtx_tx_window #(.TX_WINDOW(TX_WINDOW)) u_tx_window (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_delay_bound     (cfg_delay_bound),
    .cfg_retx_holdoff    (cfg_retx_holdoff),
    .cfg_rrc_max_errors  (cfg_rrc_max_errors),
    .rrc_rx_word         (rrc_rx_word),
    .rrc_rx_valid        (rrc_rx_valid),
    .tx_symbol           (tx_symbol),
    .close_valid         (tx_close_valid),
    .close_slot          (tx_close_slot),
    .close_sid           (tx_close_sid),
    .close_timestamp     (tx_close_timestamp),
    .built_valid         (tx_built_valid),
    .built_slot          (tx_built_slot),
    .framer_busy         (tx_framer_busy),
    .alloc_ready         (tx_alloc_ready),
    .alloc_slot          (tx_alloc_slot),
    .symbol_count        (tx_symbol_count),
    .close_request       (tx_close_request),
    .eligible_next       (tx_eligible_next),
    .live_not_acked      (tx_live_not_acked),
    .tail_mask           (tx_tail_mask),
    .new_ready           (tx_new_ready),
    .unsent_onehot       (tx_unsent_onehot),
    .unsent_slot         (tx_unsent_slot),
    .pick_onehot         (tx_pick_onehot),
    .pick_data           (tx_pick_data),
    .pick_new            (tx_pick_new),
    .pick_idle           (tx_pick_idle),
    .pick_slot           (tx_pick_slot),
    .read_active         (tx_read_active),
    .output_busy         (tx_output_busy),
    .tx_idle             (tx_idle),
    .event_built         (tx_event_built),
    .event_expired       (tx_event_expired),
    .event_acked         (tx_event_acked),
    .event_rrc_corrected (tx_event_rrc_corrected),
    .event_rrc_discarded (tx_event_rrc_discarded)
  );

  mrtx_tx_pick #(.TX_WINDOW(TX_WINDOW)) u_tx_pick (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .pick_request     (tx_pick_request),
    .eligible_next    (tx_eligible_next),
    .live_not_acked   (tx_live_not_acked),
    .tail_mask        (tx_tail_mask),
    .new_ready        (tx_new_ready),
    .unsent_onehot    (tx_unsent_onehot),
    .unsent_slot      (tx_unsent_slot),
    .pick_onehot      (tx_pick_onehot),
    .pick_data        (tx_pick_data),
    .pick_new         (tx_pick_new),
    .pick_idle        (tx_pick_idle),
    .pick_slot        (tx_pick_slot),
    .event_sent       (tx_event_sent),
    .event_retransmit (tx_event_retransmit)
  );

  mrtx_tx_output #(.TX_WINDOW(TX_WINDOW)) u_tx_output (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .pms_tx_req    (pms_tx_req),
    .pms_tx_sym    (pms_tx_sym),
    .pms_tx_ready  (pms_tx_ready),
    .pms_tx_data   (pms_tx_data),
    .pms_tx_valid  (pms_tx_valid),
    .pms_tx_sod    (pms_tx_sod),
    .cfg_tx_enable (cfg_tx_enable),
    .cfg_dtu_size  (cfg_dtu_size),
    .pick_request  (tx_pick_request),
    .pick_data     (tx_pick_data),
    .pick_slot     (tx_pick_slot),
    .read_valid    (tx_read_valid),
    .read_slot     (tx_read_slot),
    .read_word     (tx_read_word),
    .read_data     (tx_read_data),
    .tx_symbol     (tx_symbol),
    .read_active   (tx_read_active),
    .output_busy   (tx_output_busy),
    .event_idle    (tx_event_idle)
  );

  mrtx_tx_queue #(.TX_WINDOW(TX_WINDOW)) u_tx_queue (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .write_valid (tx_write_valid),
    .write_slot  (tx_write_slot),
    .write_word  (tx_write_word),
    .write_data  (tx_write_data),
    .read_valid  (tx_read_valid),
    .read_slot   (tx_read_slot),
    .read_word   (tx_read_word),
    .read_data   (tx_read_data)
  );

  // RECEIVE

  logic        dec_in_valid;
  logic [7:0]  dec_in_data;
  logic        dec_in_first;
  logic        dec_in_last;
  logic        dec_abort;

  logic        rx_run;
  logic        rx_free_a_valid;
  logic [5:0]  rx_free_a_slot;
  logic        rx_free_b_valid;
  logic [5:0]  rx_free_b_slot;
  logic        rx_in_write;
  logic [5:0]  rx_in_slot;
  logic [4:0]  rx_in_word;
  logic [31:0] rx_in_data;
  logic        rx_hdr_push;
  logic [5:0]  rx_hdr_slot;
  logic [7:0]  rx_hdr_sid;
  logic [7:0]  rx_hdr_ts;
  logic        rx_hdr_flag;
  logic [7:0]  rx_hdr_count;
  logic        rx_sym_pulse;
  logic [7:0]  rx_sym_count;
  logic        rx_corr_request;
  logic        rx_corr_write;
  logic [5:0]  rx_corr_slot;
  logic [4:0]  rx_corr_word;
  logic [1:0]  rx_corr_lane;
  logic [7:0]  rx_corr_byte;
  logic        rx_corr_grant;
  logic [31:0] rx_corr_read_data;
  logic        rx_done_valid;
  logic [5:0]  rx_done_slot;
  logic [1:0]  rx_done_status;
  logic [7:0]  rx_done_sid;
  logic [7:0]  rx_done_ts;
  logic        rx_done_flag;
  logic [7:0]  rx_done_count;
  logic        rx_rd_valid;
  logic [5:0]  rx_rd_slot;
  logic [4:0]  rx_rd_word;
  logic [4:0]  rx_rd_tag;
  logic        rx_rd_data_valid;
  logic [31:0] rx_rd_data;
  logic [4:0]  rx_rd_data_tag;
  logic        rx_word_return;
  logic        rx_output_empty;

  // RS DECODER

  logic             dec_fix_valid;
  logic [6:0]       dec_fix_index;
  logic [7:0]       dec_fix_value;
  logic             dec_done_valid;
  logic [1:0]       dec_done_status;

  logic             syndrome_valid;
  logic [15:0][7:0] syndrome;
  logic [6:0]       syndrome_last_index;
  logic             locator_valid;
  logic [8:0][7:0]  locator;
  logic [7:0][7:0]  evaluator;
  logic [3:0]       locator_degree;
  logic             locator_fail;
  logic [6:0]       locator_last_index;
  logic             chien_gated_clk;
  logic             forney_busy;
  logic             position_root;
  logic             position_last;
  logic [6:0]       position_index;
  logic [7:0]       position_odd;
  logic [7:0]       position_omega;
  logic [3:0]       position_degree;
  logic             position_fail;

  mrtx_rs_syndrome u_rs_syndrome (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dec_in_valid        (dec_in_valid),
    .dec_in_data         (dec_in_data),
    .dec_in_first        (dec_in_first),
    .dec_in_last         (dec_in_last),
    .dec_abort           (dec_abort),
    .syndrome_valid      (syndrome_valid),
    .syndrome            (syndrome),
    .syndrome_last_index (syndrome_last_index)
  );

  mrtx_rs_berlekamp u_rs_berlekamp (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dec_abort           (dec_abort),
    .syndrome_valid      (syndrome_valid),
    .syndrome            (syndrome),
    .syndrome_last_index (syndrome_last_index),
    .locator_valid       (locator_valid),
    .locator             (locator),
    .evaluator           (evaluator),
    .locator_degree      (locator_degree),
    .locator_fail        (locator_fail),
    .locator_last_index  (locator_last_index)
  );

  mrtx_rs_chien u_rs_chien (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dec_abort          (dec_abort),
    .locator_valid      (locator_valid),
    .locator            (locator),
    .evaluator          (evaluator),
    .locator_degree     (locator_degree),
    .locator_fail       (locator_fail),
    .locator_last_index (locator_last_index),
    .forney_busy        (forney_busy),
    .gated_clk          (chien_gated_clk),
    .position_root      (position_root),
    .position_last      (position_last),
    .position_index     (position_index),
    .position_odd       (position_odd),
    .position_omega     (position_omega),
    .position_degree    (position_degree),
    .position_fail      (position_fail)
  );

  mrtx_rs_forney u_rs_forney (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .gated_clk       (chien_gated_clk),
    .dec_abort       (dec_abort),
    .position_root   (position_root),
    .position_last   (position_last),
    .position_index  (position_index),
    .position_odd    (position_odd),
    .position_omega  (position_omega),
    .position_degree (position_degree),
    .position_fail   (position_fail),
    .forney_busy     (forney_busy),
    .dec_fix_valid   (dec_fix_valid),
    .dec_fix_index   (dec_fix_index),
    .dec_fix_value   (dec_fix_value),
    .dec_done_valid  (dec_done_valid),
    .dec_done_status (dec_done_status)
  );

  // RECEIVE UNITS

  mrtx_rx_input u_rx_input (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .rx_run       (rx_run),
    .cfg_dtu_size (cfg_dtu_size),
    .pms_rx_data  (pms_rx_data),
    .pms_rx_valid (pms_rx_valid),
    .pms_rx_sod   (pms_rx_sod),
    .pms_rx_sym   (pms_rx_sym),
    .free_a_valid (rx_free_a_valid),
    .free_a_slot  (rx_free_a_slot),
    .free_b_valid (rx_free_b_valid),
    .free_b_slot  (rx_free_b_slot),
    .dec_in_valid (dec_in_valid),
    .dec_in_data  (dec_in_data),
    .dec_in_first (dec_in_first),
    .dec_in_last  (dec_in_last),
    .dec_abort    (dec_abort),
    .in_write     (rx_in_write),
    .in_slot      (rx_in_slot),
    .in_word      (rx_in_word),
    .in_data      (rx_in_data),
    .hdr_push     (rx_hdr_push),
    .hdr_slot     (rx_hdr_slot),
    .hdr_sid      (rx_hdr_sid),
    .hdr_ts       (rx_hdr_ts),
    .hdr_flag     (rx_hdr_flag),
    .hdr_count    (rx_hdr_count),
    .sym_pulse    (rx_sym_pulse),
    .sym_count    (rx_sym_count)
  );

  mrtx_rs_correct u_rs_correct (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rx_run          (rx_run),
    .cfg_dtu_size    (cfg_dtu_size),
    .hdr_push        (rx_hdr_push),
    .hdr_slot        (rx_hdr_slot),
    .hdr_sid         (rx_hdr_sid),
    .hdr_ts          (rx_hdr_ts),
    .hdr_flag        (rx_hdr_flag),
    .hdr_count       (rx_hdr_count),
    .dec_fix_valid   (dec_fix_valid),
    .dec_fix_index   (dec_fix_index),
    .dec_fix_value   (dec_fix_value),
    .dec_done_valid  (dec_done_valid),
    .dec_done_status (dec_done_status),
    .corr_request    (rx_corr_request),
    .corr_write      (rx_corr_write),
    .corr_slot       (rx_corr_slot),
    .corr_word       (rx_corr_word),
    .corr_lane       (rx_corr_lane),
    .corr_byte       (rx_corr_byte),
    .corr_grant      (rx_corr_grant),
    .corr_read_data  (rx_corr_read_data),
    .done_valid      (rx_done_valid),
    .done_slot       (rx_done_slot),
    .done_status     (rx_done_status),
    .done_sid        (rx_done_sid),
    .done_ts         (rx_done_ts),
    .done_flag       (rx_done_flag),
    .done_count      (rx_done_count)
  );

  mrtx_rx_buffer u_rx_buffer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .in_write       (rx_in_write),
    .in_slot        (rx_in_slot),
    .in_word        (rx_in_word),
    .in_data        (rx_in_data),
    .corr_request   (rx_corr_request),
    .corr_write     (rx_corr_write),
    .corr_slot      (rx_corr_slot),
    .corr_word      (rx_corr_word),
    .corr_lane      (rx_corr_lane),
    .corr_byte      (rx_corr_byte),
    .corr_grant     (rx_corr_grant),
    .corr_read_data (rx_corr_read_data),
    .rd_valid       (rx_rd_valid),
    .rd_slot        (rx_rd_slot),
    .rd_word        (rx_rd_word),
    .rd_tag         (rx_rd_tag),
    .rd_data_valid  (rx_rd_data_valid),
    .rd_data        (rx_rd_data),
    .rd_data_tag    (rx_rd_data_tag)
  );

  mrtx_rx_release u_rx_release (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_dtu_size    (cfg_dtu_size),
    .cfg_delay_bound (cfg_delay_bound),
    .cfg_rx_enable   (cfg_rx_enable),
    .sym_pulse       (rx_sym_pulse),
    .sym_count       (rx_sym_count),
    .done_valid      (rx_done_valid),
    .done_slot       (rx_done_slot),
    .done_status     (rx_done_status),
    .done_sid        (rx_done_sid),
    .done_ts         (rx_done_ts),
    .done_flag       (rx_done_flag),
    .done_count      (rx_done_count),
    .word_return     (rx_word_return),
    .output_empty    (rx_output_empty),
    .rx_run          (rx_run),
    .free_a_valid    (rx_free_a_valid),
    .free_a_slot     (rx_free_a_slot),
    .free_b_valid    (rx_free_b_valid),
    .free_b_slot     (rx_free_b_slot),
    .rd_valid        (rx_rd_valid),
    .rd_slot         (rx_rd_slot),
    .rd_word         (rx_rd_word),
    .rd_tag          (rx_rd_tag),
    .rrc_tx_word     (rrc_tx_word),
    .rrc_tx_valid    (rrc_tx_valid),
    .rx_events       (rx_events),
    .rx_idle         (rx_idle)
  );

  mrtx_rx_output u_rx_output (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .rx_run       (rx_run),
    .word_valid   (rx_rd_data_valid),
    .word_data    (rx_rd_data),
    .word_tag     (rx_rd_data_tag),
    .word_return  (rx_word_return),
    .output_empty (rx_output_empty),
    .tps_rx_data  (tps_rx_data),
    .tps_rx_valid (tps_rx_valid),
    .tps_rx_sop   (tps_rx_sop),
    .tps_rx_ready (tps_rx_ready)
  );

endmodule
