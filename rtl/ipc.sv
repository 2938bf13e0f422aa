// Interrupt presentation controller: notification intake to thread exception lines.
module ipc
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = NUM_THREADS_BUILT
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   tck,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   trst_n,

  // THREAD MANAGEMENT PORT
  input  logic                   tm_req_valid,
  output logic                   tm_req_ready,
  input  logic [63:0]            tm_req_data,
  output logic                   tm_rsp_valid,
  input  logic                   tm_rsp_ready,
  output logic [63:0]            tm_rsp_data,

  // EXCEPTION LINES
  output logic [NUM_THREADS-1:0] exc_hv,
  output logic [NUM_THREADS-1:0] exc_os,
  output logic [NUM_THREADS-1:0] exc_usr,

  // NOTIFICATION PORT
  input  logic                   ntf_valid,
  output logic                   ntf_ready,
  input  logic [63:0]            ntf_data,

  // MEMORY PORT
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic [127:0]           mem_req_data,
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [127:0]           mem_rsp_data,

  // APB
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // TEST ACCESS PORT
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  // SCAN
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,
  input  logic                   test_mode
);

  localparam int THREADS_PER_COPY = 8;
  localparam int NUM_COPIES = (NUM_THREADS + THREADS_PER_COPY - 1) / THREADS_PER_COPY;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;
  logic core_alive_pclk;
  logic north_port_rst_n;
  logic south_port_rst_n;

  ipc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ipc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // The APB side learns of a core reset through this one at once, because a four-cycle core reset can fall
  // between two pclk edges.
  ipc_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_alive_pclk)
  );

  // Port readies and withdrawn valids take their reset from copies of their own, placed at their edge, because
  // the main synchronizer output drives every core flop and is far too slow for the port budgets.
  ipc_reset_sync u_north_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (north_port_rst_n)
  );

  ipc_reset_sync u_south_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (south_port_rst_n)
  );

  ipc_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // INTERNAL SIGNALS
  logic                   init_done;
  logic                   drained;
  logic                   intake_busy;
  logic                   qw_busy;
  logic                   port_busy;
  logic                   match_busy;
  logic                   tm_busy;

  logic                   bist_request;
  logic                   bist_done;
  logic                   bist_pass;
  logic                   bist_refused;
  logic                   bist_running;
  logic [9:0]             bist_fail;
  logic                   bist_mode;
  logic [9:0]             bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic [9:0]             bist_wdata;
  logic [9:0][63:0]       bist_rdata;

  logic [ADDR_BITS-1:3]   asn_base;
  logic [ADDR_BITS-1:4]   desc_base;

  logic                   icmd_valid;
  logic                   icmd_ready;
  logic [1:0]             icmd_op;
  logic [17:0]            icmd_data;
  logic                   icmd_done;
  logic [1:0]             icmd_result;
  logic                   dsync_valid;
  logic                   dsync_ready;
  logic [QUEUE_BITS-1:0]  dsync_queue;
  logic                   dsync_done;

  logic                   cnt_notify;
  logic                   cnt_eoi_err;
  logic                   cnt_drop_intake;
  logic                   cnt_drop_qw;
  logic                   cnt_drop_match;
  logic                   cnt_stale;
  logic                   cnt_memerr_intake;
  logic                   cnt_memerr_qw;
  logic                   cnt_memerr_port;
  logic                   cnt_present;
  logic                   cnt_escalate;

  logic                   evt_valid;
  logic                   evt_ready;
  logic [QUEUE_BITS-1:0]  evt_queue;
  logic [31:0]            evt_data;
  logic [SOURCE_BITS-1:0] evt_source;

  logic                   fill_req_valid;
  logic                   fill_req_ready;
  logic [ADDR_BITS-1:0]   fill_req_addr;
  logic                   fill_rsp_valid;
  logic                   fill_rsp_error;
  logic [63:0]            fill_rsp_data;

  logic                   qwr_req_valid;
  logic                   qwr_req_ready;
  logic [ADDR_BITS-1:0]   qwr_req_addr;
  logic [63:0]            qwr_req_data;
  logic [4:0]             qwr_req_index;
  logic                   dsc_rd_valid;
  logic                   dsc_rd_ready;
  logic [ADDR_BITS-1:0]   dsc_rd_addr;
  logic                   dsc_rd_word;
  logic                   dsc_wb_valid;
  logic                   dsc_wb_ready;
  logic [ADDR_BITS-1:0]   dsc_wb_addr;
  logic [63:0]            dsc_wb_data;
  logic                   rsp_wake;
  logic                   qwr_ack_valid;
  logic [4:0]             qwr_ack_index;
  logic                   qwr_ack_error;
  logic                   dsc_rsp_valid;
  logic                   dsc_rsp_word;
  logic                   dsc_rsp_error;
  logic [63:0]            dsc_rsp_data;
  logic                   dsc_wb_ack_valid;
  logic                   dsc_wb_ack_error;

  logic                   pres_valid;
  logic                   pres_ready;
  logic [1:0]             pres_level;
  logic [VP_BITS-1:0]     pres_target;
  logic [PRIO_BITS-1:0]   pres_prio;
  logic [THREAD_BITS-1:0] pres_esc_thread;
  logic [PRIO_BITS-1:0]   pres_esc_prio;
  logic                   pres_esc_enable;

  logic                   bcast_load;
  logic [3:0]             bcast_valid;
  logic [VP_BITS-1:0]     bcast_target;
  logic [7:0]             bcast_prio;
  logic [NUM_COPIES-1:0]  gather_hit;
  logic                   match_active;
  logic                   esc_load;
  logic [THREAD_BITS-1:0] esc_thread;
  logic [7:0]             esc_prio;

  logic                   cmd_pending;
  logic [THREAD_BITS-1:0] cmd_thread;
  logic [1:0]             cmd_ring;
  logic                   cmd_ack;
  logic                   cmd_set;
  logic                   cmd_push;
  logic                   cmd_pull;
  logic [CURRENT_BITS-1:0] cmd_prio;
  logic [VP_BITS-1:0]     cmd_vp;
  logic [7:0]             read_pending;
  logic [CURRENT_BITS-1:0] read_current;
  logic [VP_BITS-1:0]     read_vp;
  logic                   read_vp_valid;
  logic [PRIO_BITS-1:0]   read_favored;
  logic                   read_signal;

  logic                   pp_hold;
  logic                   pp_pull;
  logic                   pp_level;
  logic [VP_BITS-1:0]     pp_vp;
  logic [7:0]             pp_bits;
  logic                   pp_reading;
  logic                   pp_done;
  logic [7:0]             pp_backlog;

  logic                   intake_sram_clk;
  logic [1:0]             es_ce;
  logic                   es_we;
  logic [7:0]             es_addr;
  logic [31:0]            es_wdata;
  logic [1:0][31:0]       es_rdata;
  logic                   tag_ce;
  logic                   tag_we;
  logic [7:0]             tag_addr;
  logic [63:0]            tag_wdata;
  logic [63:0]            tag_rdata;
  logic [3:0]             data_ce;
  logic                   data_we;
  logic [7:0]             data_addr;
  logic [63:0]            data_wdata;
  logic [3:0][63:0]       data_rdata;

  logic                   qw_sram_clk;
  logic [1:0]             qd_ce;
  logic [1:0]             qd_we;
  logic [6:0]             qd_addr;
  logic [1:0][63:0]       qd_wdata;
  logic [1:0][63:0]       qd_rdata;

  logic                   vpb_clk;
  logic                   vpb_ce;
  logic                   vpb_we;
  logic [7:0]             vpb_addr;
  logic [31:0]            vpb_wdata;
  logic [31:0]            vpb_rdata;

  // TEST ACCESS PORT AND BIST
  ipc_tap u_tap (
    .tck          (tck),
    .rst_n        (tap_rst_n),
    .scan_en      (scan_en),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_refused (bist_refused),
    .bist_running (bist_running),
    .bist_fail    (bist_fail)
  );

  assign drained = !(intake_busy || qw_busy || port_busy || match_busy || tm_busy);

  ipc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_refused (bist_refused),
    .bist_running (bist_running),
    .bist_fail    (bist_fail),
    .drained      (drained),
    .init_done    (init_done),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata)
  );

  // APB REGISTERS
  ipc_apb_regs #(
    .NUM_THREADS (NUM_THREADS)
  ) u_apb_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .core_alive        (core_alive_pclk),
    .scan_en           (scan_en),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .init_done         (init_done),
    .asn_base          (asn_base),
    .desc_base         (desc_base),
    .icmd_valid        (icmd_valid),
    .icmd_ready        (icmd_ready),
    .icmd_op           (icmd_op),
    .icmd_data         (icmd_data),
    .icmd_done         (icmd_done),
    .icmd_result       (icmd_result),
    .dsync_valid       (dsync_valid),
    .dsync_ready       (dsync_ready),
    .dsync_queue       (dsync_queue),
    .dsync_done        (dsync_done),
    .cnt_notify        (cnt_notify),
    .cnt_eoi_err       (cnt_eoi_err),
    .cnt_drop_intake   (cnt_drop_intake),
    .cnt_drop_qw       (cnt_drop_qw),
    .cnt_drop_match    (cnt_drop_match),
    .cnt_stale         (cnt_stale),
    .cnt_memerr_intake (cnt_memerr_intake),
    .cnt_memerr_qw     (cnt_memerr_qw),
    .cnt_memerr_port   (cnt_memerr_port),
    .cnt_present       (cnt_present),
    .cnt_escalate      (cnt_escalate)
  );

  // NOTIFICATION INTAKE
  ipc_intake u_intake (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (south_port_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .bist_mode         (bist_mode),
    .sram_clk          (intake_sram_clk),
    .intake_busy       (intake_busy),
    .ntf_valid         (ntf_valid),
    .ntf_ready         (ntf_ready),
    .ntf_data          (ntf_data),
    .icmd_valid        (icmd_valid),
    .icmd_ready        (icmd_ready),
    .icmd_op           (icmd_op),
    .icmd_data         (icmd_data),
    .icmd_done         (icmd_done),
    .icmd_result       (icmd_result),
    .asn_base          (asn_base),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_addr     (fill_req_addr),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_error    (fill_rsp_error),
    .fill_rsp_data     (fill_rsp_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_queue         (evt_queue),
    .evt_data          (evt_data),
    .evt_source        (evt_source),
    .es_ce             (es_ce),
    .es_we             (es_we),
    .es_addr           (es_addr),
    .es_wdata          (es_wdata),
    .es_rdata          (es_rdata),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .tag_rdata         (tag_rdata),
    .data_ce           (data_ce),
    .data_we           (data_we),
    .data_addr         (data_addr),
    .data_wdata        (data_wdata),
    .data_rdata        (data_rdata),
    .cnt_notify        (cnt_notify),
    .cnt_eoi_err       (cnt_eoi_err),
    .cnt_drop_intake   (cnt_drop_intake),
    .cnt_memerr_intake (cnt_memerr_intake)
  );

  // QUEUE WRITER
  ipc_queue_writer u_queue_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .bist_mode        (bist_mode),
    .sram_clk         (qw_sram_clk),
    .qw_busy          (qw_busy),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_queue        (evt_queue),
    .evt_data         (evt_data),
    .evt_source       (evt_source),
    .dsync_valid      (dsync_valid),
    .dsync_ready      (dsync_ready),
    .dsync_queue      (dsync_queue),
    .dsync_done       (dsync_done),
    .desc_base        (desc_base),
    .qwr_req_valid    (qwr_req_valid),
    .qwr_req_ready    (qwr_req_ready),
    .qwr_req_addr     (qwr_req_addr),
    .qwr_req_data     (qwr_req_data),
    .qwr_req_index    (qwr_req_index),
    .dsc_rd_valid     (dsc_rd_valid),
    .dsc_rd_ready     (dsc_rd_ready),
    .dsc_rd_addr      (dsc_rd_addr),
    .dsc_rd_word      (dsc_rd_word),
    .dsc_wb_valid     (dsc_wb_valid),
    .dsc_wb_ready     (dsc_wb_ready),
    .dsc_wb_addr      (dsc_wb_addr),
    .dsc_wb_data      (dsc_wb_data),
    .rsp_wake         (rsp_wake),
    .qwr_ack_valid    (qwr_ack_valid),
    .qwr_ack_index    (qwr_ack_index),
    .qwr_ack_error    (qwr_ack_error),
    .dsc_rsp_valid    (dsc_rsp_valid),
    .dsc_rsp_word     (dsc_rsp_word),
    .dsc_rsp_error    (dsc_rsp_error),
    .dsc_rsp_data     (dsc_rsp_data),
    .dsc_wb_ack_valid (dsc_wb_ack_valid),
    .dsc_wb_ack_error (dsc_wb_ack_error),
    .pres_valid       (pres_valid),
    .pres_ready       (pres_ready),
    .pres_level       (pres_level),
    .pres_target      (pres_target),
    .pres_prio        (pres_prio),
    .pres_esc_thread  (pres_esc_thread),
    .pres_esc_prio    (pres_esc_prio),
    .pres_esc_enable  (pres_esc_enable),
    .qd_ce            (qd_ce),
    .qd_we            (qd_we),
    .qd_addr          (qd_addr),
    .qd_wdata         (qd_wdata),
    .qd_rdata         (qd_rdata),
    .cnt_drop_qw      (cnt_drop_qw),
    .cnt_memerr_qw    (cnt_memerr_qw)
  );

  // MEMORY PORT
  ipc_mem_port u_mem_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (south_port_rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .port_busy        (port_busy),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_data     (mem_req_data),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_data     (mem_rsp_data),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_error   (fill_rsp_error),
    .fill_rsp_data    (fill_rsp_data),
    .qwr_req_valid    (qwr_req_valid),
    .qwr_req_ready    (qwr_req_ready),
    .qwr_req_addr     (qwr_req_addr),
    .qwr_req_data     (qwr_req_data),
    .qwr_req_index    (qwr_req_index),
    .dsc_rd_valid     (dsc_rd_valid),
    .dsc_rd_ready     (dsc_rd_ready),
    .dsc_rd_addr      (dsc_rd_addr),
    .dsc_rd_word      (dsc_rd_word),
    .dsc_wb_valid     (dsc_wb_valid),
    .dsc_wb_ready     (dsc_wb_ready),
    .dsc_wb_addr      (dsc_wb_addr),
    .dsc_wb_data      (dsc_wb_data),
    .rsp_wake         (rsp_wake),
    .qwr_ack_valid    (qwr_ack_valid),
    .qwr_ack_index    (qwr_ack_index),
    .qwr_ack_error    (qwr_ack_error),
    .dsc_rsp_valid    (dsc_rsp_valid),
    .dsc_rsp_word     (dsc_rsp_word),
    .dsc_rsp_error    (dsc_rsp_error),
    .dsc_rsp_data     (dsc_rsp_data),
    .dsc_wb_ack_valid (dsc_wb_ack_valid),
    .dsc_wb_ack_error (dsc_wb_ack_error),
    .cnt_stale        (cnt_stale),
    .cnt_memerr_port  (cnt_memerr_port)
  );

  // MATCH AND ESCALATION
  ipc_match #(
    .NUM_THREADS (NUM_THREADS),
    .NUM_COPIES  (NUM_COPIES)
  ) u_match (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .bist_mode       (bist_mode),
    .pres_valid      (pres_valid),
    .pres_ready      (pres_ready),
    .pres_level      (pres_level),
    .pres_target     (pres_target),
    .pres_prio       (pres_prio),
    .pres_esc_thread (pres_esc_thread),
    .pres_esc_prio   (pres_esc_prio),
    .pres_esc_enable (pres_esc_enable),
    .bcast_load      (bcast_load),
    .bcast_valid     (bcast_valid),
    .bcast_target    (bcast_target),
    .bcast_prio      (bcast_prio),
    .gather_hit      (gather_hit),
    .match_active    (match_active),
    .esc_load        (esc_load),
    .esc_thread      (esc_thread),
    .esc_prio        (esc_prio),
    .vpb_clk         (vpb_clk),
    .vpb_ce          (vpb_ce),
    .vpb_we          (vpb_we),
    .vpb_addr        (vpb_addr),
    .vpb_wdata       (vpb_wdata),
    .vpb_rdata       (vpb_rdata),
    .pp_hold         (pp_hold),
    .pp_pull         (pp_pull),
    .pp_level        (pp_level),
    .pp_vp           (pp_vp),
    .pp_bits         (pp_bits),
    .pp_reading      (pp_reading),
    .pp_done         (pp_done),
    .pp_backlog      (pp_backlog),
    .cnt_present     (cnt_present),
    .cnt_escalate    (cnt_escalate),
    .cnt_drop_match  (cnt_drop_match),
    .match_busy      (match_busy)
  );

  // RING ARRAY
  ipc_ring_array #(
    .NUM_THREADS      (NUM_THREADS),
    .THREADS_PER_COPY (THREADS_PER_COPY)
  ) u_ring_array (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pres_valid    (pres_valid),
    .match_active  (match_active),
    .cmd_pending   (cmd_pending),
    .bcast_load    (bcast_load),
    .bcast_valid   (bcast_valid),
    .bcast_target  (bcast_target),
    .bcast_prio    (bcast_prio),
    .gather_hit    (gather_hit),
    .esc_load      (esc_load),
    .esc_thread    (esc_thread),
    .esc_prio      (esc_prio),
    .cmd_thread    (cmd_thread),
    .cmd_ring      (cmd_ring),
    .cmd_ack       (cmd_ack),
    .cmd_set       (cmd_set),
    .cmd_push      (cmd_push),
    .cmd_pull      (cmd_pull),
    .cmd_prio      (cmd_prio),
    .cmd_vp        (cmd_vp),
    .cmd_bits      (pp_backlog),
    .read_pending  (read_pending),
    .read_current  (read_current),
    .read_vp       (read_vp),
    .read_vp_valid (read_vp_valid),
    .read_favored  (read_favored),
    .read_signal   (read_signal),
    .exc_hv        (exc_hv),
    .exc_os        (exc_os),
    .exc_usr       (exc_usr)
  );

  // THREAD MANAGEMENT PORT
  ipc_tm_port #(
    .NUM_THREADS (NUM_THREADS)
  ) u_tm_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (north_port_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .tm_req_valid  (tm_req_valid),
    .tm_req_ready  (tm_req_ready),
    .tm_req_data   (tm_req_data),
    .tm_rsp_valid  (tm_rsp_valid),
    .tm_rsp_ready  (tm_rsp_ready),
    .tm_rsp_data   (tm_rsp_data),
    .cmd_pending   (cmd_pending),
    .cmd_thread    (cmd_thread),
    .cmd_ring      (cmd_ring),
    .cmd_ack       (cmd_ack),
    .cmd_set       (cmd_set),
    .cmd_push      (cmd_push),
    .cmd_pull      (cmd_pull),
    .cmd_prio      (cmd_prio),
    .cmd_vp        (cmd_vp),
    .read_pending  (read_pending),
    .read_current  (read_current),
    .read_vp       (read_vp),
    .read_vp_valid (read_vp_valid),
    .read_favored  (read_favored),
    .read_signal   (read_signal),
    .pp_hold       (pp_hold),
    .pp_pull       (pp_pull),
    .pp_level      (pp_level),
    .pp_vp         (pp_vp),
    .pp_bits       (pp_bits),
    .pp_reading    (pp_reading),
    .pp_done       (pp_done),
    .pp_backlog    (pp_backlog),
    .tm_busy       (tm_busy)
  );

  // ASSIGNMENT SRAMS
  ipc_sram_256x64 u_asn_data0 (
    .clk        (intake_sram_clk),
    .ce         (data_ce[0]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata[0]}})
  );

  ipc_sram_256x64 u_asn_data1 (
    .clk        (intake_sram_clk),
    .ce         (data_ce[1]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata[1]}})
  );

  ipc_sram_256x64 u_asn_data2 (
    .clk        (intake_sram_clk),
    .ce         (data_ce[2]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata[2]}})
  );

  ipc_sram_256x64 u_asn_data3 (
    .clk        (intake_sram_clk),
    .ce         (data_ce[3]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .rdata      (data_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata[3]}})
  );

  ipc_sram_256x64 u_asn_tag (
    .clk        (intake_sram_clk),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[4]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata[4]}})
  );

  // EVENT-STATE SRAMS
  ipc_sram_256x32 u_es0 (
    .clk        (intake_sram_clk),
    .ce         (es_ce[0]),
    .we         (es_we),
    .addr       (es_addr),
    .wdata      (es_wdata),
    .rdata      (es_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[5]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata[5]}})
  );

  ipc_sram_256x32 u_es1 (
    .clk        (intake_sram_clk),
    .ce         (es_ce[1]),
    .we         (es_we),
    .addr       (es_addr),
    .wdata      (es_wdata),
    .rdata      (es_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[6]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata[6]}})
  );

  // DESCRIPTOR SRAMS
  ipc_sram_128x64 u_qd0 (
    .clk        (qw_sram_clk),
    .ce         (qd_ce[0]),
    .we         (qd_we[0]),
    .addr       (qd_addr),
    .wdata      (qd_wdata[0]),
    .rdata      (qd_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[7]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_wdata[7]}})
  );

  ipc_sram_128x64 u_qd1 (
    .clk        (qw_sram_clk),
    .ce         (qd_ce[1]),
    .we         (qd_we[1]),
    .addr       (qd_addr),
    .wdata      (qd_wdata[1]),
    .rdata      (qd_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[8]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata ({64{bist_wdata[8]}})
  );

  // BACKLOG SRAM
  ipc_sram_256x32 u_vpb (
    .clk        (vpb_clk),
    .ce         (vpb_ce),
    .we         (vpb_we),
    .addr       (vpb_addr),
    .wdata      (vpb_wdata),
    .rdata      (vpb_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[9]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_wdata[9]}})
  );

  // BIST READ DATA
  // In the order of the fail flags, the 32-bit SRAMs in the low half.
  assign bist_rdata[0] = data_rdata[0];
  assign bist_rdata[1] = data_rdata[1];
  assign bist_rdata[2] = data_rdata[2];
  assign bist_rdata[3] = data_rdata[3];
  assign bist_rdata[4] = tag_rdata;
  assign bist_rdata[5] = {32'd0, es_rdata[0]};
  assign bist_rdata[6] = {32'd0, es_rdata[1]};
  assign bist_rdata[7] = qd_rdata[0];
  assign bist_rdata[8] = qd_rdata[1];
  assign bist_rdata[9] = {32'd0, vpb_rdata};

  // SCAN
  // Chains are stitched after placement; the ports stand here so that every view has them.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
