// Configuration, run control, readout and the result stream to the fabric clock.
module packet_unit #(
  parameter int         LAG_CHANNELS   = 8,
  parameter logic [9:0] LATENCY_OFFSET = 10'd3
) (
  input  logic                          clk_core,
  input  logic                          rst,
  input  logic                          fifo_reset_core,
  input  logic                          clk_fabric,
  input  logic                          rst_fabric,
  input  logic                          fifo_reset_fabric,
  input  logic                          phase,
  input  logic                          scan_en,

  // ingest
  input  logic                          cfg_valid,
  input  logic                          cfg_header,
  input  logic [15:0]                   cfg_word,
  input  logic                          frame_done,
  input  logic                          frame_truncated,
  input  logic                          pixel_dropped,
  output logic                          ref_slot,
  output logic [4:0]                    product_shift,

  // registration
  output logic                          ref_wr_valid,
  output logic [6:0]                    ref_wr_addr,
  output logic [63:0]                   ref_wr_data,

  // resampler
  output logic                          accept_request,
  input  logic                          frame_decided,
  input  logic                          frame_accepted,
  input  logic                          accept_frame,
  input  logic                          valid_frame,
  input  logic [15:0]                   latched_index,
  input  logic [7:0]                    latched_shift_x,
  input  logic [7:0]                    latched_shift_y,
  input  logic [5:0]                    latched_lag_x,
  input  logic [5:0]                    latched_lag_y,

  // history and lag channels
  input  logic                          first_write,
  input  logic                          pipe_busy,
  input  logic [15:0]                   sum_count,
  input  logic [LAG_CHANNELS-1:0][15:0] product_count,
  output logic                          ro_valid,
  output logic [3:0]                    ro_select,
  output logic [7:0]                    ro_addr,
  input  logic [127:0]                  ro_data,
  input  logic                          ro_data_valid,
  output logic                          clear_valid,
  output logic [7:0]                    clear_addr,
  output logic                          clear_history,
  output logic                          count_clear,

  // result port
  output logic                          res_valid,
  output logic [63:0]                   res_data,
  output logic                          res_last,
  input  logic                          res_ready
);

  // The readout chain returns data 2 LAG_CHANNELS + 6 cycles after a
  // request, and every word in flight holds a reserved FIFO entry. Sixteen
  // entries would cover only about 60% of the fabric rate, so the FIFO has 32.
  localparam int FIFO_DEPTH = 32;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;

  // COMMANDS
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_value;
  logic        read_valid;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic        status_request;
  logic        start_request;
  logic        stop_request;
  logic [1:0]  malformed_count;
  logic        data_dropped;

  config_parser u_parser (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_header      (cfg_header),
    .cfg_word        (cfg_word),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_value     (write_value),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .status_request  (status_request),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .ref_wr_valid    (ref_wr_valid),
    .ref_wr_addr     (ref_wr_addr),
    .ref_wr_data     (ref_wr_data),
    .malformed_count (malformed_count),
    .data_dropped    (data_dropped)
  );

  // REGISTERS
  logic [14:0] run_frames;
  logic        report_enable;

  register_file #(
    .LAG_CHANNELS (LAG_CHANNELS)
  ) u_registers (
    .clk           (clk_core),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_value   (write_value),
    .read_address  (read_address),
    .read_value    (read_value),
    .run_frames    (run_frames),
    .ref_slot      (ref_slot),
    .product_shift (product_shift),
    .report_enable (report_enable)
  );

  // RUN CONTROL
  logic        run_active;
  logic        readout_pending;
  logic        readout_ready;
  logic        readout_start;
  logic        readout_active;
  logic        readout_sending;
  logic        clearing;
  logic [15:0] run_accepted;
  logic [15:0] frames_skipped;
  logic [15:0] runs_completed;
  logic [15:0] header_run_number;
  logic [15:0] header_skipped;
  logic        start_refused;
  logic        stop_refused;

  run_control u_run (
    .clk             (clk_core),
    .rst             (rst),
    .start_request   (start_request),
    .stop_request    (stop_request),
    .run_frames      (run_frames),
    .frame_decided   (frame_decided),
    .frame_accepted  (frame_accepted),
    .first_write     (first_write),
    .accept_frame    (accept_frame),
    .pipe_busy       (pipe_busy),
    .readout_start   (readout_start),
    .readout_active  (readout_active),
    .clearing        (clearing),
    .accept_request  (accept_request),
    .run_active      (run_active),
    .readout_pending (readout_pending),
    .readout_ready   (readout_ready),
    .run_accepted    (run_accepted),
    .frames_skipped  (frames_skipped),
    .runs_completed    (runs_completed),
    .header_run_number (header_run_number),
    .header_skipped    (header_skipped),
    .start_refused   (start_refused),
    .stop_refused    (stop_refused)
  );

  // READOUT
  logic                  readout_grant;
  logic [LEVEL_BITS-1:0] room;
  logic [LEVEL_BITS-1:0] unread;
  logic [1:0]  readout_commit;
  logic [2:0]  packet_commit;
  logic        readout_word_valid;
  logic [64:0] readout_word;
  logic        readout_cut;
  logic [12:0] cut_words;

  readout_sequencer #(
    .LAG_CHANNELS (LAG_CHANNELS),
    .FIFO_DEPTH   (FIFO_DEPTH)
  ) u_readout (
    .clk                (clk_core),
    .rst                (rst),
    .fifo_reset         (fifo_reset_core),
    .phase              (phase),
    .readout_grant      (readout_grant),
    .room               (room),
    .unread             (unread),
    .packet_commit      (packet_commit),
    .header_run_number  (header_run_number),
    .header_skipped     (header_skipped),
    .run_accepted       (run_accepted),
    .product_count      (product_count),
    .sum_count          (sum_count),
    .ro_data            (ro_data),
    .ro_data_valid      (ro_data_valid),
    .ro_valid           (ro_valid),
    .ro_select          (ro_select),
    .ro_addr            (ro_addr),
    .clear_valid        (clear_valid),
    .clear_addr         (clear_addr),
    .clear_history      (clear_history),
    .count_clear        (count_clear),
    .readout_active     (readout_active),
    .readout_sending    (readout_sending),
    .clearing           (clearing),
    .readout_start      (readout_start),
    .readout_commit     (readout_commit),
    .readout_word_valid (readout_word_valid),
    .readout_word       (readout_word),
    .readout_cut        (readout_cut),
    .cut_words          (cut_words)
  );

  // COUNTERS
  logic        report_dropped;
  logic        read_refused;
  logic        status_formed;
  logic [31:0] frames_received;
  logic [15:0] frames_truncated_count;
  logic [15:0] words_dropped;
  logic [15:0] packets_malformed;
  logic [15:0] reports_dropped;
  logic [15:0] readout_words_lost;
  logic        readout_lost;
  logic [7:0]  commands_refused;

  status_counters u_counters (
    .clk                (clk_core),
    .rst                (rst),
    .frame_done         (frame_done),
    .frame_truncated    (frame_truncated),
    .pixel_dropped      (pixel_dropped),
    .data_dropped       (data_dropped),
    .malformed_count    (malformed_count),
    .report_dropped     (report_dropped),
    .read_refused       (read_refused),
    .start_refused      (start_refused),
    .stop_refused       (stop_refused),
    .readout_cut        (readout_cut),
    .cut_words          (cut_words),
    .status_formed      (status_formed),
    .frames_received    (frames_received),
    .frames_truncated   (frames_truncated_count),
    .words_dropped      (words_dropped),
    .packets_malformed  (packets_malformed),
    .reports_dropped    (reports_dropped),
    .readout_words_lost (readout_words_lost),
    .readout_lost       (readout_lost),
    .commands_refused   (commands_refused)
  );

  // PACKETS
  logic [LEVEL_BITS-1:0] fifo_level;
  logic        fifo_write;
  logic [64:0] fifo_word;

  packet_former #(
    .FIFO_DEPTH     (FIFO_DEPTH),
    .LATENCY_OFFSET (LATENCY_OFFSET)
  ) u_former (
    .clk                (clk_core),
    .rst                (rst),
    .fifo_reset         (fifo_reset_core),
    .fifo_level         (fifo_level),
    .room               (room),
    .unread             (unread),
    .status_request     (status_request),
    .status_formed      (status_formed),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_value         (read_value),
    .read_refused       (read_refused),
    .frame_done         (frame_done),
    .first_write        (first_write),
    .report_enable      (report_enable),
    .accept_frame       (accept_frame),
    .valid_frame        (valid_frame),
    .latched_index      (latched_index),
    .latched_shift_x    (latched_shift_x),
    .latched_shift_y    (latched_shift_y),
    .latched_lag_x      (latched_lag_x),
    .latched_lag_y      (latched_lag_y),
    .report_dropped     (report_dropped),
    .readout_busy       (readout_pending | readout_active),
    .readout_ready      (readout_ready & ~readout_sending),
    .readout_active     (readout_active),
    .readout_grant      (readout_grant),
    .readout_commit     (readout_commit),
    .packet_commit      (packet_commit),
    .readout_word_valid (readout_word_valid),
    .readout_word       (readout_word),
    .run_active         (run_active),
    .readout_lost       (readout_lost),
    .commands_refused   (commands_refused),
    .frames_truncated   (frames_truncated_count),
    .frames_received    (frames_received),
    .words_dropped      (words_dropped),
    .packets_malformed  (packets_malformed),
    .reports_dropped    (reports_dropped),
    .readout_words_lost (readout_words_lost),
    .frames_skipped     (frames_skipped),
    .run_accepted       (run_accepted),
    .runs_completed     (runs_completed),
    .fifo_write         (fifo_write),
    .fifo_word          (fifo_word)
  );

  // CROSSING TO THE FABRIC CLOCK
  logic        read_valid_fabric;
  logic [64:0] read_word_fabric;
  logic        read_take_fabric;
  logic        read_release_fabric;

  result_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .core_reset   (fifo_reset_core),
    .write_valid  (fifo_write),
    .write_word   (fifo_word),
    .level        (fifo_level),
    .clk_fabric   (clk_fabric),
    .fabric_reset (fifo_reset_fabric),
    .read_valid   (read_valid_fabric),
    .read_word    (read_word_fabric),
    .read_take    (read_take_fabric),
    .read_release (read_release_fabric)
  );

  output_stream u_stream (
    .clk          (clk_fabric),
    .rst          (rst_fabric),
    .fifo_reset   (fifo_reset_fabric),
    .read_valid   (read_valid_fabric),
    .read_word    (read_word_fabric),
    .read_take    (read_take_fabric),
    .read_release (read_release_fabric),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

endmodule
