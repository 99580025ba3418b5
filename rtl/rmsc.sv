// Gigue-RMSC remosaic engine
//
// A Quad-Bayer stripe enters on s_axis, two pixels a cycle, and is stored in eight line SRAMs
// while the window former builds a 9x10 window for each output pair. The window feeds the
// phase-detect corrector, the gradient unit and the interpolator side by side; the direction
// choice picks one of eight interpolated candidates per pixel and the Bayer pair leaves on
// m_axis. The register bank runs on pclk and hands its committed configuration to the core.
module rmsc #(
  parameter int GRAD_TERMS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        pdaf_valid,
  output logic [31:0] pdaf_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rmsc_pkg::*;

  // resets
  logic rst;
  logic prst;

  rmsc_reset_sync u_rst_core (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rmsc_reset_sync u_rst_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // register bank and crossing
  rmsc_cfg_t   cfg_committed;
  rmsc_cfg_t   cfg_fetched;
  logic        cfg_ready;
  logic        fetch_req_sync;
  logic        fetch_ack;
  logic        fetch_due;
  logic        event_req_sync;
  logic [4:0]  event_word;
  logic        event_ack;
  logic [4:0]  events;
  logic        apb_pready_q;

  rmsc_apb_regs u_regs (
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready_q),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .fetch_req_sync (fetch_req_sync),
    .fetch_ack      (fetch_ack),
    .fetch_due      (fetch_due),
    .cfg_committed  (cfg_committed),
    .event_req_sync (event_req_sync),
    .event_word     (event_word),
    .event_ack      (event_ack)
  );

  rmsc_cdc u_cdc (
    .clk            (clk),
    .rst            (rst),
    .pclk           (pclk),
    .ev_in          (events),
    .cfg_fetched    (cfg_fetched),
    .cfg_ready      (cfg_ready),
    .fetch_req_sync (fetch_req_sync),
    .fetch_ack      (fetch_ack),
    .fetch_due      (fetch_due),
    .cfg_committed  (cfg_committed),
    .event_req_sync (event_req_sync),
    .event_word     (event_word),
    .event_ack      (event_ack)
  );

  // input stage
  rmsc_cfg_t   cfg_frame;
  logic        s_axis_tready_q;
  logic        credit_return;
  logic        step_valid;
  logic [19:0] step_pair;
  logic [14:0] step_row;
  logic [10:0] step_index;
  logic [2:0]  step_slot;
  logic [7:0]  step_word;
  logic        step_input;
  logic        step_shift;
  logic        step_left;
  logic        step_drain;
  logic        step_last;
  logic        step_last_pair;
  logic        step_produce;
  logic        step_correct;
  logic [2:0]  step_bottom;
  logic        step_sof;
  logic        step_eof;
  logic        step_read;
  logic [7:0]  step_read_addr;
  logic        ev_frame_done;
  logic        ev_sof_early;
  logic        ev_sof_missing;
  logic        ev_eol_early;
  logic        ev_eol_missing;

  rmsc_axis_in u_axis_in (
    .clk            (clk),
    .rst            (rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready_q),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .cfg_fetched    (cfg_fetched),
    .cfg_ready      (cfg_ready),
    .cfg_frame      (cfg_frame),
    .credit_return  (credit_return),
    .step_valid     (step_valid),
    .step_pair      (step_pair),
    .step_row       (step_row),
    .step_index     (step_index),
    .step_slot      (step_slot),
    .step_word      (step_word),
    .step_input     (step_input),
    .step_shift     (step_shift),
    .step_left      (step_left),
    .step_drain     (step_drain),
    .step_last      (step_last),
    .step_last_pair (step_last_pair),
    .step_produce   (step_produce),
    .step_correct   (step_correct),
    .step_bottom    (step_bottom),
    .step_sof       (step_sof),
    .step_eof       (step_eof),
    .step_read      (step_read),
    .step_read_addr (step_read_addr),
    .ev_sof_early   (ev_sof_early),
    .ev_sof_missing (ev_sof_missing),
    .ev_eol_early   (ev_eol_early),
    .ev_eol_missing (ev_eol_missing)
  );

  assign events[EV_FRAME_DONE] = ev_frame_done;
  assign events[EV_SOF_EARLY] = ev_sof_early;
  assign events[EV_SOF_MISSING] = ev_sof_missing;
  assign events[EV_EOL_EARLY] = ev_eol_early;
  assign events[EV_EOL_MISSING] = ev_eol_missing;

  // line buffer
  logic         bank_read;
  logic [7:0]   bank_read_addr;
  logic [7:0]   bank_write;
  logic [7:0]   bank_write_load;
  logic [7:0]   bank_write_addr;
  logic [119:0] bank_write_data;
  logic         bank_select_valid;
  logic [2:0]   bank_select_index;
  logic [159:0] bank_streams;
  logic         pd_out_valid;
  logic [19:0]  pd_out_pair;
  logic         window_valid;
  logic [19:0]  window_pair;
  logic [14:0]  window_row;
  logic [10:0]  window_index;
  logic         window_left;
  logic         window_drain;
  logic         window_last;
  logic         window_produce;
  logic         window_correct;
  logic [2:0]   window_bottom;
  logic         window_sof;
  logic         window_eof;

  rmsc_line_ctrl u_line_ctrl (
    .clk               (clk),
    .rst               (rst),
    .step_valid        (step_valid),
    .step_pair         (step_pair),
    .step_row          (step_row),
    .step_index        (step_index),
    .step_slot         (step_slot),
    .step_word         (step_word),
    .step_input        (step_input),
    .step_shift        (step_shift),
    .step_left         (step_left),
    .step_drain        (step_drain),
    .step_last         (step_last),
    .step_last_pair    (step_last_pair),
    .step_produce      (step_produce),
    .step_correct      (step_correct),
    .step_bottom       (step_bottom),
    .step_sof          (step_sof),
    .step_eof          (step_eof),
    .step_read         (step_read),
    .step_read_addr    (step_read_addr),
    .bank_read         (bank_read),
    .bank_read_addr    (bank_read_addr),
    .bank_write        (bank_write),
    .bank_write_load   (bank_write_load),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .bank_select_valid (bank_select_valid),
    .bank_select_index (bank_select_index),
    .pd_out_valid      (pd_out_valid),
    .pd_out_pair       (pd_out_pair),
    .window_valid      (window_valid),
    .window_pair       (window_pair),
    .window_row        (window_row),
    .window_index      (window_index),
    .window_left       (window_left),
    .window_drain      (window_drain),
    .window_last       (window_last),
    .window_produce    (window_produce),
    .window_correct    (window_correct),
    .window_bottom     (window_bottom),
    .window_sof        (window_sof),
    .window_eof        (window_eof)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rmsc_line_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .read         (bank_read),
      .read_addr    (bank_read_addr),
      .write        (bank_write[bank]),
      .write_load   (bank_write_load[bank]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .select_valid (bank_select_valid),
      .select_index (bank_select_index),
      .stream       (bank_streams[20*bank +: 20])
    );
  end

  // window former and phase-detect corrector
  logic         win_valid;
  logic [899:0] win_pixels;
  logic [13:0]  win_row;
  logic [11:0]  win_col;
  logic         win_sof;
  logic         win_eol;
  logic         win_eof;
  logic [23:0]  win_cfg_dir;
  logic [11:0]  win_restart;
  logic         pd_in_valid;
  logic         pd_in_first;
  logic [13:0]  pd_in_row;
  logic [11:0]  pd_in_col;
  logic [19:0]  pd_in_pair;
  logic [19:0]  pd_in_mate;
  logic         pdaf_valid_q;

  rmsc_window u_window (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg_frame),
    .step_valid   (window_valid),
    .step_pair    (window_pair),
    .step_row     (window_row),
    .step_index   (window_index),
    .step_left    (window_left),
    .step_drain   (window_drain),
    .step_last    (window_last),
    .step_produce (window_produce),
    .step_correct (window_correct),
    .step_bottom  (window_bottom),
    .step_sof     (window_sof),
    .step_eof     (window_eof),
    .bank_streams (bank_streams),
    .win_valid    (win_valid),
    .win_pixels   (win_pixels),
    .win_row      (win_row),
    .win_col      (win_col),
    .win_sof      (win_sof),
    .win_eol      (win_eol),
    .win_eof      (win_eof),
    .win_cfg_dir  (win_cfg_dir),
    .win_restart  (win_restart),
    .pd_in_valid  (pd_in_valid),
    .pd_in_first  (pd_in_first),
    .pd_in_row    (pd_in_row),
    .pd_in_col    (pd_in_col),
    .pd_in_pair   (pd_in_pair),
    .pd_in_mate   (pd_in_mate)
  );

  rmsc_pd_corrector u_pd (
    .clk        (clk),
    .rst        (rst),
    .cfg        (cfg_frame),
    .in_valid   (pd_in_valid),
    .in_first   (pd_in_first),
    .in_row     (pd_in_row),
    .in_col     (pd_in_col),
    .in_pair    (pd_in_pair),
    .in_mate    (pd_in_mate),
    .out_valid  (pd_out_valid),
    .out_pair   (pd_out_pair),
    .pdaf_valid (pdaf_valid_q),
    .pdaf_data  (pdaf_data)
  );

  // gradients, direction choice and interpolation
  logic         grad_valid;
  logic [111:0] grad_score0;
  logic [111:0] grad_score1;
  logic         dir_valid;
  logic [2:0]   dir_final0;
  logic [2:0]   dir_final1;
  logic         dir_sof;
  logic         dir_eol;
  logic         dir_eof;

  rmsc_gradient #(
    .GRAD_TERMS (GRAD_TERMS)
  ) u_gradient (
    .clk         (clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_pixels  (win_pixels),
    .grad_valid  (grad_valid),
    .grad_score0 (grad_score0),
    .grad_score1 (grad_score1)
  );

  rmsc_direction u_direction (
    .clk         (clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_row     (win_row),
    .win_col     (win_col),
    .win_sof     (win_sof),
    .win_eol     (win_eol),
    .win_eof     (win_eof),
    .win_cfg_dir (win_cfg_dir),
    .win_restart (win_restart),
    .grad_valid  (grad_valid),
    .grad_score0 (grad_score0),
    .grad_score1 (grad_score1),
    .dir_valid   (dir_valid),
    .dir_final0  (dir_final0),
    .dir_final1  (dir_final1),
    .dir_sof     (dir_sof),
    .dir_eol     (dir_eol),
    .dir_eof     (dir_eof)
  );

  logic        out_valid;
  logic [19:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;

  rmsc_interp u_interp (
    .clk        (clk),
    .rst        (rst),
    .win_valid  (win_valid),
    .win_pixels (win_pixels),
    .win_row    (win_row),
    .win_col    (win_col),
    .dir_valid  (dir_valid),
    .dir_final0 (dir_final0),
    .dir_final1 (dir_final1),
    .dir_sof    (dir_sof),
    .dir_eol    (dir_eol),
    .dir_eof    (dir_eof),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_eof    (out_eof)
  );

  // output stage
  logic m_axis_tvalid_q;

  rmsc_axis_out u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_eof       (out_eof),
    .credit_return (credit_return),
    .ev_frame_done (ev_frame_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid_q),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // The handshake outputs drop with the synchronized reset itself, so that no transfer
  // completes on the edge at which the logic behind the port takes its reset.
  assign s_axis_tready = s_axis_tready_q & ~rst;
  assign m_axis_tvalid = m_axis_tvalid_q & ~rst;
  assign pdaf_valid = pdaf_valid_q & ~rst;
  assign apb_pready = apb_pready_q & ~prst;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
