module knifefish_core #(
  parameter int ROI_QUEUE_DEPTH = 40,
  parameter int PIXEL_FIFO_DEPTH = 8,
  parameter int COMMAND_FIFO_DEPTH = 8,
  parameter int RECORD_FIFO_DEPTH = 8,
  parameter int BANKS = 12
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        pix_clk,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [31:0] pix_data,

  input  logic        link_clk,
  input  logic        link_in_valid,
  input  logic [7:0]  link_in_data,

  output logic        link_out_clk,
  output logic        link_out_valid,
  output logic [15:0] link_out_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  input  logic        trst_n,

  input  logic        scan_en
);

  logic core_clock;
  logic pixel_clock;
  logic link_clock;
  logic test_clock;

  assign core_clock = core_clk;
  assign pixel_clock = pix_clk;
  assign link_clock = link_clk;
  assign test_clock = tck;

  // test modes
  logic       scan_mode;
  logic       scan_enable;
  logic       bist_mode;
  logic       scan_mode_tck;
  logic       bist_mode_tck;
  logic [31:0] bist_status;
  logic [7:0] scan_out;
  logic [15:0] link_out_ddr;
  logic       test_reset_n;

  logic core_por_n;
  logic core_reset_n;
  logic core_func_reset_n;
  logic pixel_reset_n;
  logic link_reset_n;

  tap_controller u_tap_controller (
    .clock         (test_clock),
    .reset_n       (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_enable    (tdo_enable),
    .bist_status   (bist_status),
    .scan_mode_tck (scan_mode_tck),
    .bist_mode_tck (bist_mode_tck)
  );

  test_control u_test_control (
    .clock         (core_clock),
    .reset_n       (core_por_n),
    .scan_mode_tck (scan_mode_tck),
    .bist_mode_tck (bist_mode_tck),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .bist_mode     (bist_mode),
    .scan_out      (scan_out),
    .link_out_ddr  (link_out_ddr[7:0]),
    .link_out_data (link_out_data[7:0])
  );

  assign link_out_data[15:8] = link_out_ddr[15:8];

  for (genvar i = 0; i < 8; i++) begin : gen_scan_tail
    scan_tail u_scan_tail (
      .scan_out (scan_out[i])
    );
  end

  // reset requests
  // soft resets and bist are masked in scan mode, so that rst_n alone drives every
  // asynchronous reset through the bypassed synchronizers
  logic core_soft_reset;
  logic bist_enable;
  logic pixel_soft_reset;
  logic link_soft_reset;
  logic core_reset_request_n;
  logic core_func_reset_request_n;
  logic pixel_reset_request_n;
  logic link_reset_request_n;

  assign core_reset_request_n = rst_n & (scan_mode | ~core_soft_reset);
  // the functional side stays in reset until the macros have left bist, so that an
  // aborted run keeps its idle cycle before the first functional access
  assign core_func_reset_request_n = core_reset_request_n & (scan_mode | ~(bist_mode | bist_enable));
  // the pixel and link soft resets are taken into their own clock before they assert, so
  // that the fifo flush they start is a level in that domain
  logic pixel_por_n;
  logic pixel_soft_reset_pixel;

  reset_sync u_reset_pixel_por (
    .clock        (pixel_clock),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (pixel_por_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_pixel_soft_reset_sync (
    .clock    (pixel_clock),
    .reset_n  (pixel_por_n),
    .data_in  (pixel_soft_reset),
    .data_out (pixel_soft_reset_pixel)
  );

  assign pixel_reset_request_n = rst_n & (scan_mode | ~pixel_soft_reset_pixel);

  logic link_por_n;
  logic link_soft_reset_link;

  reset_sync u_reset_link_por (
    .clock        (link_clock),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (link_por_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_link_soft_reset_sync (
    .clock    (link_clock),
    .reset_n  (link_por_n),
    .data_in  (link_soft_reset),
    .data_out (link_soft_reset_link)
  );

  assign link_reset_request_n = rst_n & (scan_mode | ~link_soft_reset_link);


  // reset synchronizers
  reset_sync u_reset_core_por (
    .clock        (core_clock),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_por_n)
  );

  reset_sync u_reset_core (
    .clock        (core_clock),
    .reset_n      (core_reset_request_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_reset_n)
  );

  reset_sync u_reset_core_func (
    .clock        (core_clock),
    .reset_n      (core_func_reset_request_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_func_reset_n)
  );

  reset_sync u_reset_pixel (
    .clock        (pixel_clock),
    .reset_n      (pixel_reset_request_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (pixel_reset_n)
  );

  // the tck side of mbist is cleared by either reset, and by rst_n alone in scan
  // mode, where the TAP holds trst_n high
  reset_sync u_reset_test (
    .clock        (test_clock),
    .reset_n      (trst_n & rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (test_reset_n)
  );

  reset_sync u_reset_link (
    .clock        (link_clock),
    .reset_n      (link_reset_request_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (link_reset_n)
  );

  // pixel reset seen in the core
  logic pixel_active;
  logic pixel_active_core;
  logic pixel_in_reset;

  sync_cell #(
    .WIDTH (1)
  ) u_pixel_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_por_n),
    .data_in  (pixel_active),
    .data_out (pixel_active_core)
  );

  assign pixel_in_reset = ~pixel_active_core;

  // fifo flushes
  // each is the soft part of its side's reset, as a level in that side's clock, so that
  // rst_n, which clears both sides at once, starts no flush
  logic core_flush;
  logic core_func_flush;

  assign core_flush = ~scan_mode & core_soft_reset;
  assign core_func_flush = ~scan_mode & (core_soft_reset | bist_mode | bist_enable);

  // pixel input
  logic        pixel_entry_valid;
  logic        pixel_entry_overrun;
  logic        pixel_entry_sof;
  logic [1:0]  pixel_entry_word;
  logic [63:0] pixel_entry_data;
  logic        pixel_fifo_empty;
  logic        pixel_available;
  logic        pixel_pop;
  logic        pixel_overrun;
  logic        pixel_sof;
  logic [1:0]  pixel_word;
  logic [63:0] pixel_data;

  pixel_receiver u_pixel_receiver (
    .clock         (pixel_clock),
    .reset_n       (pixel_reset_n),
    .scan_enable   (scan_enable),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .entry_valid   (pixel_entry_valid),
    .entry_overrun (pixel_entry_overrun),
    .entry_sof     (pixel_entry_sof),
    .entry_word    (pixel_entry_word),
    .entry_data    (pixel_entry_data),
    .active        (pixel_active)
  );

  // pixel writes never wait, so an entry that finds the fifo full is dropped
  async_fifo #(
    .WIDTH (68),
    .DEPTH (PIXEL_FIFO_DEPTH)
  ) u_pixel_fifo (
    .scan_enable   (scan_enable),
    .write_clock   (pixel_clock),
    .write_reset_n (pixel_por_n),
    .write_flush   (~scan_mode & pixel_soft_reset_pixel),
    .write_enable  (pixel_entry_valid),
    .write_data    ({pixel_entry_overrun, pixel_entry_sof, pixel_entry_word, pixel_entry_data}),
    .write_full    (),
    .read_clock    (core_clock),
    .read_reset_n  (core_por_n),
    .read_flush    (core_func_flush),
    .read_enable   (pixel_pop),
    .read_data     ({pixel_overrun, pixel_sof, pixel_word, pixel_data}),
    .read_empty    (pixel_fifo_empty)
  );

  assign pixel_available = ~pixel_fifo_empty;

  // frame store writer
  logic        frame_next_write;
  logic [7:0]  frame_next_value;
  logic [7:0]  frame_next_number;
  logic [1:0]  ring_holds;
  logic [7:0]  ring_frame0;
  logic [7:0]  ring_frame1;
  logic [9:0]  ring_rows0;
  logic [9:0]  ring_rows1;
  logic        writing;
  logic        writing_ring;
  logic [9:0]  rows_begun;
  logic        previous_valid;
  logic [7:0]  previous_frame;
  logic [9:0]  previous_rows;
  logic        frame_started;
  logic        frame_short;
  logic        frame_overrun;
  logic        frame_finished;
  logic [BANKS-1:0] write_bank_select;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  frame_writer u_frame_writer (
    .clock             (core_clock),
    .reset_n           (core_func_reset_n),
    .scan_enable       (scan_enable),
    .pixel_available   (pixel_available),
    .pixel_pop         (pixel_pop),
    .pixel_overrun     (pixel_overrun),
    .pixel_sof         (pixel_sof),
    .pixel_word        (pixel_word),
    .pixel_data        (pixel_data),
    .pixel_in_reset    (pixel_in_reset),
    .frame_next_write  (frame_next_write),
    .frame_next_value  (frame_next_value),
    .frame_next_number (frame_next_number),
    .ring_holds        (ring_holds),
    .ring_frame0       (ring_frame0),
    .ring_frame1       (ring_frame1),
    .ring_rows0        (ring_rows0),
    .ring_rows1        (ring_rows1),
    .writing           (writing),
    .writing_ring      (writing_ring),
    .rows_begun        (rows_begun),
    .previous_valid    (previous_valid),
    .previous_frame    (previous_frame),
    .previous_rows     (previous_rows),
    .frame_started     (frame_started),
    .frame_short       (frame_short),
    .frame_overrun     (frame_overrun),
    .frame_finished    (frame_finished),
    .write_bank_select (write_bank_select),
    .write_address     (write_address),
    .write_data        (write_data)
  );

  // link input
  logic        command_write;
  logic [47:0] command_in;
  logic        command_full;
  logic        command_empty;
  logic [47:0] command_out;
  logic        command_pop;

  logic       soft_reset_toggle;
  logic [2:0] soft_reset_domains;

  link_receiver u_link_receiver (
    .clock              (link_clock),
    .reset_n            (link_reset_n),
    .por_n              (link_por_n),
    .scan_enable        (scan_enable),
    .link_in_valid      (link_in_valid),
    .link_in_data       (link_in_data),
    .command_write      (command_write),
    .command            (command_in),
    .command_full       (command_full),
    .soft_reset_toggle  (soft_reset_toggle),
    .soft_reset_domains (soft_reset_domains)
  );

  async_fifo #(
    .WIDTH (48),
    .DEPTH (COMMAND_FIFO_DEPTH)
  ) u_command_fifo (
    .scan_enable   (scan_enable),
    .write_clock   (link_clock),
    .write_reset_n (link_por_n),
    .write_flush   (~scan_mode & link_soft_reset_link),
    .write_enable  (command_write),
    .write_data    (command_in),
    .write_full    (command_full),
    .read_clock    (core_clock),
    .read_reset_n  (core_por_n),
    .read_flush    (core_flush),
    .read_enable   (command_pop),
    .read_data     (command_out),
    .read_empty    (command_empty)
  );

  // commands and registers
  logic        roi_push;
  logic [45:0] roi_push_descriptor;
  logic        roi_full;
  logic [5:0]  roi_occupancy;
  logic        roi_dropped;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        read_request_valid;
  logic [7:0]  read_request_address;
  logic [31:0] read_request_data;
  logic        read_request_ready;
  logic        link_errors_valid;
  logic [7:0]  link_malformed_count;
  logic [7:0]  link_dropped_count;
  logic        aligned;
  logic        extract_waiting;
  logic        wait_limit_record;

  command_decoder u_command_decoder (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_enable),
    .command_empty        (command_empty),
    .command              (command_out),
    .command_pop          (command_pop),
    .queue_in_reset       (~core_func_reset_n),
    .push                 (roi_push),
    .push_descriptor      (roi_push_descriptor),
    .full                 (roi_full),
    .roi_dropped          (roi_dropped),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data),
    .read_request_valid   (read_request_valid),
    .read_request_address (read_request_address),
    .read_request_data    (read_request_data),
    .read_request_ready   (read_request_ready),
    .link_errors_valid    (link_errors_valid),
    .link_malformed_count (link_malformed_count),
    .link_dropped_count   (link_dropped_count)
  );

  // soft reset writes from the link
  // the domains are held at the link side while the toggle crosses
  logic       soft_reset_toggle_core;
  logic       soft_reset_toggle_previous;
  logic       soft_reset_write;

  sync_cell #(
    .WIDTH (1)
  ) u_soft_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_por_n),
    .data_in  (soft_reset_toggle),
    .data_out (soft_reset_toggle_core)
  );

  always_ff @(posedge core_clock or negedge core_por_n) begin
    if (!core_por_n) begin
      soft_reset_toggle_previous <= 1'b0;
    end else begin
      soft_reset_toggle_previous <= soft_reset_toggle_core;
    end
  end

  assign soft_reset_write = soft_reset_toggle_core ^ soft_reset_toggle_previous;

  register_file u_register_file (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .por_n                (core_por_n),
    .scan_enable          (scan_enable),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data),
    .soft_reset_write     (soft_reset_write),
    .soft_reset_domains   (soft_reset_domains),
    .core_soft_reset      (core_soft_reset),
    .pixel_soft_reset     (pixel_soft_reset),
    .link_soft_reset      (link_soft_reset),
    .aligned              (aligned),
    .frame_next_write     (frame_next_write),
    .frame_next_value     (frame_next_value),
    .pixel_in_reset       (pixel_in_reset),
    .bist_mode            (bist_mode),
    .frame_next_number    (frame_next_number),
    .ring_holds           (ring_holds),
    .ring_frame0          (ring_frame0),
    .ring_frame1          (ring_frame1),
    .writing              (writing),
    .writing_ring         (writing_ring),
    .occupancy            (roi_occupancy),
    .waiting              (extract_waiting),
    .wait_limit_record    (wait_limit_record),
    .roi_dropped          (roi_dropped),
    .link_errors_valid    (link_errors_valid),
    .link_malformed_count (link_malformed_count),
    .link_dropped_count   (link_dropped_count),
    .frame_started        (frame_started),
    .frame_short          (frame_short),
    .frame_overrun        (frame_overrun)
  );

  // roi queue and extractor
  logic        head_valid;
  logic [45:0] head_descriptor;
  logic        head_pop;
  logic        record_valid;
  logic        record_ready;
  logic [3:0]  record_type;
  logic [3:0]  record_flags;
  logic [45:0] record_descriptor;
  logic        read_stall;
  logic        read_conflict;
  logic        request_valid;
  logic [7:0]  request_frame;
  logic [9:0]  request_row;
  logic [1:0]  request_word;
  logic [BANKS-1:0] request_bank_select;
  logic [8:0]  request_address;
  logic        request_row_last;
  logic        request_roi_last;

  roi_queue #(
    .ROI_QUEUE_DEPTH (ROI_QUEUE_DEPTH)
  ) u_roi_queue (
    .clock           (core_clock),
    .reset_n         (core_func_reset_n),
    .scan_enable     (scan_enable),
    .push            (roi_push),
    .push_descriptor (roi_push_descriptor),
    .full            (roi_full),
    .occupancy       (roi_occupancy),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .pop             (head_pop)
  );

  // a record made with the wait-limit flag sets STATUS bit 6
  assign wait_limit_record = record_flags[1];

  extractor u_extractor (
    .clock               (core_clock),
    .reset_n             (core_func_reset_n),
    .scan_enable         (scan_enable),
    .aligned             (aligned),
    .head_valid          (head_valid),
    .head_descriptor     (head_descriptor),
    .pop                 (head_pop),
    .ring_holds          (ring_holds),
    .ring_frame0         (ring_frame0),
    .ring_frame1         (ring_frame1),
    .writing             (writing),
    .writing_ring        (writing_ring),
    .previous_valid      (previous_valid),
    .previous_frame      (previous_frame),
    .frame_next_number   (frame_next_number),
    .frame_finished      (frame_finished),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .waiting             (extract_waiting),
    .record_type         (record_type),
    .record_flags        (record_flags),
    .record_descriptor   (record_descriptor),
    .read_stall          (read_stall),
    .read_conflict       (read_conflict),
    .request_valid       (request_valid),
    .request_frame       (request_frame),
    .request_row         (request_row),
    .request_word        (request_word),
    .request_bank_select (request_bank_select),
    .request_address     (request_address),
    .request_row_last    (request_row_last),
    .request_roi_last    (request_roi_last)
  );

  // bank grant
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS-1:0] bank_read_enable;
  logic             grant_valid;
  logic             grant_lost;
  logic [BANKS-1:0] grant_bank_select;
  logic [1:0]       grant_word;
  logic             grant_row_last;
  logic             grant_roi_last;

  hazard_unit u_hazard_unit (
    .clock               (core_clock),
    .reset_n             (core_func_reset_n),
    .request_valid       (request_valid),
    .request_frame       (request_frame),
    .request_row         (request_row),
    .request_word        (request_word),
    .request_bank_select (request_bank_select),
    .request_row_last    (request_row_last),
    .request_roi_last    (request_roi_last),
    .read_conflict       (read_conflict),
    .write_bank_select   (write_bank_select),
    .ring_holds          (ring_holds),
    .ring_frame0         (ring_frame0),
    .ring_frame1         (ring_frame1),
    .ring_rows0          (ring_rows0),
    .ring_rows1          (ring_rows1),
    .writing             (writing),
    .writing_ring        (writing_ring),
    .rows_begun          (rows_begun),
    .previous_valid      (previous_valid),
    .previous_frame      (previous_frame),
    .previous_rows       (previous_rows),
    .bank_write_enable   (bank_write_enable),
    .bank_read_enable    (bank_read_enable),
    .grant_valid         (grant_valid),
    .grant_lost          (grant_lost),
    .grant_bank_select   (grant_bank_select),
    .grant_word          (grant_word),
    .grant_row_last      (grant_row_last),
    .grant_roi_last      (grant_roi_last)
  );

  // frame store banks
  logic             bist_active;
  logic             bist_mem_enable;
  logic             bist_write_enable;
  logic             bist_read_enable;
  logic [8:0]       bist_address;
  logic             bist_write_value;
  logic             bist_compare;
  logic             bist_expect_value;
  logic [BANKS-1:0] bist_fail;
  logic [BANKS-1:0] observe_parity;
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    sram_bank u_bank (
      .clock             (core_clock),
      .reset_n           (core_func_reset_n),
      .bist_reset_n      (core_por_n),
      .scan_mode         (scan_mode),
      .scan_enable       (scan_enable),
      .write_enable      (bank_write_enable[i]),
      .read_enable       (bank_read_enable[i]),
      .write_address     (write_address),
      .read_address      (request_address),
      .write_data        (write_data),
      .read_data         (bank_data[i]),
      .bist_active       (bist_active),
      .bist_enable       (bist_enable),
      .bist_mem_enable   (bist_mem_enable),
      .bist_write_enable (bist_write_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_address      (bist_address),
      .bist_write_value  (bist_write_value),
      .bist_compare      (bist_compare),
      .bist_expect_value (bist_expect_value),
      .bist_fail         (bist_fail[i]),
      .observe_parity    (observe_parity[i])
    );
  end

  // read path
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_lost;
  logic [1:0]  read_word;
  logic        read_row_last;
  logic        read_roi_last;

  read_mux u_read_mux (
    .clock             (core_clock),
    .reset_n           (core_func_reset_n),
    .grant_valid       (grant_valid),
    .grant_lost        (grant_lost),
    .grant_bank_select (grant_bank_select),
    .grant_word        (grant_word),
    .grant_row_last    (grant_row_last),
    .grant_roi_last    (grant_roi_last),
    .bank_data         (bank_data),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_lost         (read_lost),
    .read_word         (read_word),
    .read_row_last     (read_row_last),
    .read_roi_last     (read_roi_last)
  );

  // packing and records
  logic        column_valid;
  logic [4:0]  column_first;
  logic [4:0]  column_last;
  logic        column_ready;
  logic        entry_push;
  logic [31:0] entry_word;
  logic [3:0]  entry_row_end;
  logic [3:0]  entry_row_lost;
  logic        entry_last;
  logic        entry_full;
  logic        packed_available;
  logic        packed_pop;
  logic [31:0] packed_word;
  logic [3:0]  packed_row_end;
  logic [3:0]  packed_row_lost;
  logic        packed_last;

  column_packer u_column_packer (
    .clock            (core_clock),
    .reset_n          (core_func_reset_n),
    .scan_enable      (scan_enable),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_last      (column_last),
    .column_ready     (column_ready),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_lost        (read_lost),
    .read_word        (read_word),
    .read_row_last    (read_row_last),
    .read_roi_last    (read_roi_last),
    .read_stall       (read_stall),
    .entry_push       (entry_push),
    .entry_word       (entry_word),
    .entry_row_end    (entry_row_end),
    .entry_row_lost   (entry_row_lost),
    .entry_last       (entry_last),
    .entry_full       (entry_full)
  );

  output_fifo u_output_fifo (
    .clock           (core_clock),
    .reset_n         (core_func_reset_n),
    .scan_enable     (scan_enable),
    .push            (entry_push),
    .push_word       (entry_word),
    .push_row_end    (entry_row_end),
    .push_row_lost   (entry_row_lost),
    .push_last       (entry_last),
    .full            (entry_full),
    .available       (packed_available),
    .pop             (packed_pop),
    .head_word       (packed_word),
    .head_row_end    (packed_row_end),
    .head_row_lost   (packed_row_lost),
    .head_last       (packed_last)
  );

  logic        record_word_valid;
  logic [31:0] record_word;
  logic        record_word_start;
  logic        record_fifo_full;

  framer u_framer (
    .clock                (core_clock),
    .reset_n              (core_func_reset_n),
    .scan_enable          (scan_enable),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_type          (record_type),
    .record_flags         (record_flags),
    .record_descriptor    (record_descriptor),
    .read_request_valid   (read_request_valid),
    .read_request_address (read_request_address),
    .read_request_data    (read_request_data),
    .read_request_ready   (read_request_ready),
    .roi_dropped          (roi_dropped),
    .column_valid         (column_valid),
    .column_first         (column_first),
    .column_last          (column_last),
    .column_ready         (column_ready),
    .entry_available      (packed_available),
    .entry_pop            (packed_pop),
    .entry_word           (packed_word),
    .entry_row_end        (packed_row_end),
    .entry_row_lost       (packed_row_lost),
    .entry_last           (packed_last),
    .record_word_valid    (record_word_valid),
    .record_word          (record_word),
    .record_word_start    (record_word_start),
    .record_fifo_full     (record_fifo_full)
  );

  // link output
  logic        record_empty;
  logic [32:0] record_entry;
  logic        record_pop;

  async_fifo #(
    .WIDTH (33),
    .DEPTH (RECORD_FIFO_DEPTH)
  ) u_record_fifo (
    .scan_enable   (scan_enable),
    .write_clock   (core_clock),
    .write_reset_n (core_por_n),
    .write_flush   (core_func_flush),
    .write_enable  (record_word_valid),
    .write_data    ({record_word_start, record_word}),
    .write_full    (record_fifo_full),
    .read_clock    (link_clock),
    .read_reset_n  (link_por_n),
    .read_flush    (1'b0),
    .read_enable   (record_pop),
    .read_data     (record_entry),
    .read_empty    (record_empty)
  );

  link_transmitter u_link_transmitter (
    .clock          (link_clock),
    .reset_n        (link_reset_n),
    .record_empty   (record_empty),
    .record_entry   (record_entry),
    .record_pop     (record_pop),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_ddr)
  );

  // memory bist
  mbist #(
    .BANKS (BANKS)
  ) u_mbist (
    .clock             (core_clock),
    .reset_n           (core_por_n),
    .scan_enable       (scan_enable),
    .bist_mode         (bist_mode),
    .bist_active       (bist_active),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_fail         (bist_fail),
    .observe_parity    (observe_parity),
    .test_clock        (test_clock),
    .test_reset_n      (test_reset_n),
    .bist_mode_tck     (bist_mode_tck),
    .bist_status       (bist_status)
  );

endmodule
