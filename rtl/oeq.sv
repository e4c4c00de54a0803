// Dual-band observation equalizer estimator, top level.
module oeq #(
  parameter int LANES = 4
) (
  // Sample side
  input  logic [31:0] obs_data,
  input  logic        obs_valid,
  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  input  logic        trigger,
  input  logic        smp_clk,
  input  logic        smp_rst_n,

  // Coefficient stream
  output logic [63:0] coef_data,
  output logic        coef_valid,
  output logic        coef_first,
  output logic        coef_last,
  output logic        coef_enable,
  input  logic        coef_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        hclk,
  // The AHB slave also samples hresetn as data, to serve a transfer in the first cycle after release.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  test_domain,
  // The chains are stitched after synthesis, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // CLOCK ROOTS
  logic core_clock;
  logic smp_clock;
  logic h_clock;

  clock_controller u_core_clock_controller (
    .func_clock (core_clk),
    .scan_clock (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .select     (test_domain == 2'b01),
    .clock_out  (core_clock)
  );

  clock_controller u_smp_clock_controller (
    .func_clock (smp_clk),
    .scan_clock (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .select     (test_domain == 2'b10),
    .clock_out  (smp_clock)
  );

  clock_mux u_hclk_mux (
    .clock_0   (hclk),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (h_clock)
  );

  assign scan_out = '0;

  // RESETS
  // Every domain has its own reset and a synchronized copy of each foreign reset that
  // reaches it. The sample side needs no copy of hresetn: the arm request falls with it.
  logic core_reset;
  logic smp_reset;
  logic h_reset;
  logic smp_reset_in_core;
  logic h_reset_in_core;
  logic core_reset_in_smp;
  logic core_reset_in_h;
  logic smp_reset_in_h;
  logic core_reset_seen_h;

  reset_sync u_core_reset (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  reset_sync u_smp_reset (
    .clk        (smp_clock),
    .reset_n_in (smp_rst_n),
    .test_mode  (test_mode),
    .reset_out  (smp_reset)
  );

  reset_sync u_hreset (
    .clk        (h_clock),
    .reset_n_in (hresetn),
    .test_mode  (test_mode),
    .reset_out  (h_reset)
  );

  reset_sync u_smp_reset_in_core (
    .clk        (core_clock),
    .reset_n_in (smp_rst_n),
    .test_mode  (test_mode),
    .reset_out  (smp_reset_in_core)
  );

  reset_sync u_hreset_in_core (
    .clk        (core_clock),
    .reset_n_in (hresetn),
    .test_mode  (test_mode),
    .reset_out  (h_reset_in_core)
  );

  reset_sync u_core_reset_in_smp (
    .clk        (smp_clock),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_in_smp)
  );

  reset_sync u_core_reset_in_h (
    .clk        (h_clock),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_in_h)
  );

  reset_sync u_smp_reset_in_h (
    .clk        (h_clock),
    .reset_n_in (smp_rst_n),
    .test_mode  (test_mode),
    .reset_out  (smp_reset_in_h)
  );

  // CROSSING CHANNELS
  logic         arm_req;
  logic [11:0]  arm_coarse_delay;
  logic         arm_ack;
  logic         arm_overflow;
  logic [31:0]  arm_start_index;
  logic         eng_req;
  logic         eng_stop;
  logic [2:0]   eng_step;
  logic         eng_band;
  logic [105:0] eng_config;
  logic         eng_ack;
  logic         eng_ack_cut;
  logic         solve_req;
  logic         solve_band;
  logic [33:0]  solve_config;
  logic         solve_ack;
  logic         solve_fail;
  logic         window_req;
  logic         window_band;
  logic [7:0]   window_address;
  logic         window_ack;
  logic [63:0]  window_data;

  // SAMPLE SIDE
  logic        fifo_obs_write;
  logic [63:0] fifo_obs_data;
  logic        fifo_obs_full;
  logic        fifo_ref_write;
  logic [63:0] fifo_ref_data;
  logic        fifo_ref_full;

  capture_front u_capture_front (
    .clk              (smp_clock),
    .reset            (smp_reset),
    .obs_data         (obs_data),
    .obs_valid        (obs_valid),
    .ref_data         (ref_data),
    .ref_valid        (ref_valid),
    .trigger          (trigger),
    .arm_req          (arm_req),
    .arm_coarse_delay (arm_coarse_delay),
    .arm_ack          (arm_ack),
    .arm_overflow     (arm_overflow),
    .arm_start_index  (arm_start_index),
    .fifo_obs_write   (fifo_obs_write),
    .fifo_obs_data    (fifo_obs_data),
    .fifo_obs_full    (fifo_obs_full),
    .fifo_ref_write   (fifo_ref_write),
    .fifo_ref_data    (fifo_ref_data),
    .fifo_ref_full    (fifo_ref_full)
  );

  // FIFOS
  logic        obs_read_enable;
  logic [63:0] obs_read_data;
  logic        obs_empty;
  logic        ref_read_enable;
  logic [63:0] ref_read_data;
  logic        ref_empty;

  cdc_fifo u_fifo_obs (
    .write_clk    (smp_clock),
    .write_reset  (smp_reset | core_reset_in_smp),
    .write_enable (fifo_obs_write),
    .write_data   (fifo_obs_data),
    .full         (fifo_obs_full),
    .read_clk     (core_clock),
    .read_reset   (core_reset | smp_reset_in_core),
    .read_enable  (obs_read_enable),
    .read_data    (obs_read_data),
    .empty        (obs_empty)
  );

  cdc_fifo u_fifo_ref (
    .write_clk    (smp_clock),
    .write_reset  (smp_reset | core_reset_in_smp),
    .write_enable (fifo_ref_write),
    .write_data   (fifo_ref_data),
    .full         (fifo_ref_full),
    .read_clk     (core_clock),
    .read_reset   (core_reset | smp_reset_in_core),
    .read_enable  (ref_read_enable),
    .read_data    (ref_read_data),
    .empty        (ref_empty)
  );

  // CORE CONTROL
  logic        capture_start;
  logic        capture_abort;
  logic        capture_done;
  logic        extract_start;
  logic        extract_abort;
  logic        extract_done;
  logic        gram_start;
  logic        gram_abort;
  logic        gram_done;
  logic        stream_start;
  logic        stream_abort;
  logic        stream_done;
  logic        step_band;
  logic [31:0] step_frequency;
  logic [31:0] step_start_index;
  logic [3:0]  step_fine_delay;
  logic [3:0]  step_frac_delay;
  logic [1:0]  step_band_enable;
  logic [31:0] step_diag_load;
  logic        solver_start;
  logic        solver_abort;
  logic        solver_done;
  logic        solver_fail;
  logic        solver_band;
  logic [1:0]  solver_band_enable;
  logic [31:0] solver_threshold;
  logic [1:0]  control_solve_ce;
  logic [7:0]  control_solve_addr;
  logic [63:0] control_solve_rdata0;
  logic [63:0] control_solve_rdata1;

  core_control u_core_control (
    .clk                (core_clock),
    .reset              (core_reset),
    .h_reset_sync_in    (h_reset_in_core),
    .smp_reset_in_core  (smp_reset_in_core),
    .eng_req            (eng_req),
    .eng_stop           (eng_stop),
    .eng_step           (eng_step),
    .eng_band           (eng_band),
    .eng_config         (eng_config),
    .eng_ack            (eng_ack),
    .eng_ack_cut        (eng_ack_cut),
    .solve_req          (solve_req),
    .solve_band         (solve_band),
    .solve_config       (solve_config),
    .solve_ack          (solve_ack),
    .solve_fail         (solve_fail),
    .window_req         (window_req),
    .window_band        (window_band),
    .window_address     (window_address),
    .window_ack         (window_ack),
    .window_data        (window_data),
    .capture_start      (capture_start),
    .capture_abort      (capture_abort),
    .capture_done       (capture_done),
    .extract_start      (extract_start),
    .extract_abort      (extract_abort),
    .extract_done       (extract_done),
    .gram_start         (gram_start),
    .gram_abort         (gram_abort),
    .gram_done          (gram_done),
    .stream_start       (stream_start),
    .stream_abort       (stream_abort),
    .stream_done        (stream_done),
    .step_band          (step_band),
    .step_frequency     (step_frequency),
    .step_start_index   (step_start_index),
    .step_fine_delay    (step_fine_delay),
    .step_frac_delay    (step_frac_delay),
    .step_band_enable   (step_band_enable),
    .step_diag_load     (step_diag_load),
    .solver_start       (solver_start),
    .solver_abort       (solver_abort),
    .solver_done        (solver_done),
    .solver_fail        (solver_fail),
    .solver_band        (solver_band),
    .solver_band_enable (solver_band_enable),
    .solver_threshold   (solver_threshold),
    .solve_ce           (control_solve_ce),
    .solve_addr         (control_solve_addr),
    .solve_rdata0       (control_solve_rdata0),
    .solve_rdata1       (control_solve_rdata1)
  );

  // CAPTURE WRITER
  logic [3:0]   writer_obs_ce;
  logic         writer_obs_we;
  logic [7:0]   writer_obs_addr;
  logic [127:0] writer_obs_wdata;
  logic         writer_ref_ce;
  logic         writer_ref_we;
  logic [7:0]   writer_ref_addr;
  logic [127:0] writer_ref_wdata0;
  logic [127:0] writer_ref_wdata1;

  capture_writer u_capture_writer (
    .clk             (core_clock),
    .reset           (core_reset),
    .start           (capture_start),
    .abort           (capture_abort),
    .done            (capture_done),
    .obs_read_enable (obs_read_enable),
    .obs_read_data   (obs_read_data),
    .obs_empty       (obs_empty),
    .ref_read_enable (ref_read_enable),
    .ref_read_data   (ref_read_data),
    .ref_empty       (ref_empty),
    .obs_ce          (writer_obs_ce),
    .obs_we          (writer_obs_we),
    .obs_addr        (writer_obs_addr),
    .obs_wdata       (writer_obs_wdata),
    .ref_ce          (writer_ref_ce),
    .ref_we          (writer_ref_we),
    .ref_addr        (writer_ref_addr),
    .ref_wdata0      (writer_ref_wdata0),
    .ref_wdata1      (writer_ref_wdata1)
  );

  // BAND EXTRACTOR
  logic [3:0]   extractor_obs_ce;
  logic [7:0]   extractor_obs_addr;
  logic [127:0] extractor_obs_rdata0;
  logic [127:0] extractor_obs_rdata1;
  logic [127:0] extractor_obs_rdata2;
  logic [127:0] extractor_obs_rdata3;
  logic [1:0]   extractor_band_ce;
  logic         extractor_band_we;
  logic [7:0]   extractor_band_addr;
  logic [127:0] extractor_band_wdata;

  band_extractor u_band_extractor (
    .clk         (core_clock),
    .reset       (core_reset),
    .start       (extract_start),
    .abort       (extract_abort),
    .done        (extract_done),
    .band        (step_band),
    .frequency   (step_frequency),
    .start_index (step_start_index),
    .fine_delay  (step_fine_delay),
    .frac_delay  (step_frac_delay),
    .obs_ce      (extractor_obs_ce),
    .obs_addr    (extractor_obs_addr),
    .obs_rdata0  (extractor_obs_rdata0),
    .obs_rdata1  (extractor_obs_rdata1),
    .obs_rdata2  (extractor_obs_rdata2),
    .obs_rdata3  (extractor_obs_rdata3),
    .band_ce     (extractor_band_ce),
    .band_we     (extractor_band_we),
    .band_addr   (extractor_band_addr),
    .band_wdata  (extractor_band_wdata)
  );

  // GRAM ENGINE
  logic [1:0]   gram_band_ce;
  logic [7:0]   gram_band_addr;
  logic [127:0] gram_band_rdata0;
  logic [127:0] gram_band_rdata1;
  logic [1:0]   gram_ref_ce;
  logic [7:0]   gram_ref_addr;
  logic [127:0] gram_ref_rdata0;
  logic [127:0] gram_ref_rdata1;
  logic [1:0]   gram_solve_ce;
  logic         gram_solve_we;
  logic [7:0]   gram_solve_addr;
  logic [63:0]  gram_solve_wdata;

  gram_engine #(
    .LANES (LANES)
  ) u_gram_engine (
    .clk         (core_clock),
    .reset       (core_reset),
    .start       (gram_start),
    .abort       (gram_abort),
    .done        (gram_done),
    .band        (step_band),
    .band_enable (step_band_enable),
    .diag_load   (step_diag_load),
    .band_ce     (gram_band_ce),
    .band_addr   (gram_band_addr),
    .band_rdata0 (gram_band_rdata0),
    .band_rdata1 (gram_band_rdata1),
    .ref_ce      (gram_ref_ce),
    .ref_addr    (gram_ref_addr),
    .ref_rdata0  (gram_ref_rdata0),
    .ref_rdata1  (gram_ref_rdata1),
    .solve_ce    (gram_solve_ce),
    .solve_we    (gram_solve_we),
    .solve_addr  (gram_solve_addr),
    .solve_wdata (gram_solve_wdata)
  );

  // SOLVER
  logic [1:0]  solver_solve_ce;
  logic        solver_solve_we;
  logic [7:0]  solver_solve_addr;
  logic [63:0] solver_solve_wdata;
  logic [63:0] solver_solve_rdata0;
  logic [63:0] solver_solve_rdata1;

  solver u_solver (
    .clk          (core_clock),
    .reset        (core_reset),
    .start        (solver_start),
    .abort        (solver_abort),
    .done         (solver_done),
    .band         (solver_band),
    .band_enable  (solver_band_enable),
    .threshold    (solver_threshold),
    .fail         (solver_fail),
    .solve_ce     (solver_solve_ce),
    .solve_we     (solver_solve_we),
    .solve_addr   (solver_solve_addr),
    .solve_wdata  (solver_solve_wdata),
    .solve_rdata0 (solver_solve_rdata0),
    .solve_rdata1 (solver_solve_rdata1)
  );

  // COEFFICIENT STREAM
  // hresetn also resets the stream directly, so coef_valid falls on the next core edge.
  logic [1:0]  stream_solve_ce;
  logic [7:0]  stream_solve_addr;
  logic [63:0] stream_solve_rdata0;
  logic [63:0] stream_solve_rdata1;

  coef_stream u_coef_stream (
    .clk          (core_clock),
    .reset        (core_reset | h_reset_in_core),
    .start        (stream_start),
    .abort        (stream_abort),
    .done         (stream_done),
    .band_enable  (step_band_enable),
    .solve_ce     (stream_solve_ce),
    .solve_addr   (stream_solve_addr),
    .solve_rdata0 (stream_solve_rdata0),
    .solve_rdata1 (stream_solve_rdata1),
    .coef_data    (coef_data),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_enable  (coef_enable)
  );

  // MEMORY ROUTING
  logic [3:0]        obs_ram_ce;
  logic [3:0]        obs_ram_we;
  logic [3:0][7:0]   obs_ram_addr;
  logic [3:0][127:0] obs_ram_wdata;
  logic [3:0][127:0] obs_ram_rdata;
  logic [1:0]        ref_ram_ce;
  logic [1:0]        ref_ram_we;
  logic [1:0][7:0]   ref_ram_addr;
  logic [1:0][127:0] ref_ram_wdata;
  logic [1:0][127:0] ref_ram_rdata;
  logic [1:0]        band_ram_ce;
  logic [1:0]        band_ram_we;
  logic [1:0][7:0]   band_ram_addr;
  logic [1:0][127:0] band_ram_wdata;
  logic [1:0][127:0] band_ram_rdata;
  logic [1:0]        solve_ram_ce;
  logic [1:0]        solve_ram_we;
  logic [1:0][7:0]   solve_ram_addr;
  logic [1:0][63:0]  solve_ram_wdata;
  logic [1:0][63:0]  solve_ram_rdata;

  memory_router u_memory_router (
    .writer_obs_ce        (writer_obs_ce),
    .writer_obs_we        (writer_obs_we),
    .writer_obs_addr      (writer_obs_addr),
    .writer_obs_wdata     (writer_obs_wdata),
    .writer_ref_ce        (writer_ref_ce),
    .writer_ref_we        (writer_ref_we),
    .writer_ref_addr      (writer_ref_addr),
    .writer_ref_wdata0    (writer_ref_wdata0),
    .writer_ref_wdata1    (writer_ref_wdata1),
    .extractor_obs_ce     (extractor_obs_ce),
    .extractor_obs_addr   (extractor_obs_addr),
    .extractor_obs_rdata0 (extractor_obs_rdata0),
    .extractor_obs_rdata1 (extractor_obs_rdata1),
    .extractor_obs_rdata2 (extractor_obs_rdata2),
    .extractor_obs_rdata3 (extractor_obs_rdata3),
    .extractor_band_ce    (extractor_band_ce),
    .extractor_band_we    (extractor_band_we),
    .extractor_band_addr  (extractor_band_addr),
    .extractor_band_wdata (extractor_band_wdata),
    .gram_band_ce         (gram_band_ce),
    .gram_band_addr       (gram_band_addr),
    .gram_band_rdata0     (gram_band_rdata0),
    .gram_band_rdata1     (gram_band_rdata1),
    .gram_ref_ce          (gram_ref_ce),
    .gram_ref_addr        (gram_ref_addr),
    .gram_ref_rdata0      (gram_ref_rdata0),
    .gram_ref_rdata1      (gram_ref_rdata1),
    .gram_solve_ce        (gram_solve_ce),
    .gram_solve_we        (gram_solve_we),
    .gram_solve_addr      (gram_solve_addr),
    .gram_solve_wdata     (gram_solve_wdata),
    .solver_solve_ce      (solver_solve_ce),
    .solver_solve_we      (solver_solve_we),
    .solver_solve_addr    (solver_solve_addr),
    .solver_solve_wdata   (solver_solve_wdata),
    .solver_solve_rdata0  (solver_solve_rdata0),
    .solver_solve_rdata1  (solver_solve_rdata1),
    .stream_solve_ce      (stream_solve_ce),
    .stream_solve_addr    (stream_solve_addr),
    .stream_solve_rdata0  (stream_solve_rdata0),
    .stream_solve_rdata1  (stream_solve_rdata1),
    .control_solve_ce     (control_solve_ce),
    .control_solve_addr   (control_solve_addr),
    .control_solve_rdata0 (control_solve_rdata0),
    .control_solve_rdata1 (control_solve_rdata1),
    .obs_ram_ce           (obs_ram_ce),
    .obs_ram_we           (obs_ram_we),
    .obs_ram_addr         (obs_ram_addr),
    .obs_ram_wdata        (obs_ram_wdata),
    .obs_ram_rdata        (obs_ram_rdata),
    .ref_ram_ce           (ref_ram_ce),
    .ref_ram_we           (ref_ram_we),
    .ref_ram_addr         (ref_ram_addr),
    .ref_ram_wdata        (ref_ram_wdata),
    .ref_ram_rdata        (ref_ram_rdata),
    .band_ram_ce          (band_ram_ce),
    .band_ram_we          (band_ram_we),
    .band_ram_addr        (band_ram_addr),
    .band_ram_wdata       (band_ram_wdata),
    .band_ram_rdata       (band_ram_rdata),
    .solve_ram_ce         (solve_ram_ce),
    .solve_ram_we         (solve_ram_we),
    .solve_ram_addr       (solve_ram_addr),
    .solve_ram_wdata      (solve_ram_wdata),
    .solve_ram_rdata      (solve_ram_rdata)
  );

  // MEMORIES
  sram_256x128 u_obs_ram0 (
    .clk   (core_clock),
    .ce    (obs_ram_ce[0]),
    .we    (obs_ram_we[0]),
    .addr  (obs_ram_addr[0]),
    .wdata (obs_ram_wdata[0]),
    .rdata (obs_ram_rdata[0])
  );

  sram_256x128 u_obs_ram1 (
    .clk   (core_clock),
    .ce    (obs_ram_ce[1]),
    .we    (obs_ram_we[1]),
    .addr  (obs_ram_addr[1]),
    .wdata (obs_ram_wdata[1]),
    .rdata (obs_ram_rdata[1])
  );

  sram_256x128 u_obs_ram2 (
    .clk   (core_clock),
    .ce    (obs_ram_ce[2]),
    .we    (obs_ram_we[2]),
    .addr  (obs_ram_addr[2]),
    .wdata (obs_ram_wdata[2]),
    .rdata (obs_ram_rdata[2])
  );

  sram_256x128 u_obs_ram3 (
    .clk   (core_clock),
    .ce    (obs_ram_ce[3]),
    .we    (obs_ram_we[3]),
    .addr  (obs_ram_addr[3]),
    .wdata (obs_ram_wdata[3]),
    .rdata (obs_ram_rdata[3])
  );

  sram_256x128 u_ref_ram0 (
    .clk   (core_clock),
    .ce    (ref_ram_ce[0]),
    .we    (ref_ram_we[0]),
    .addr  (ref_ram_addr[0]),
    .wdata (ref_ram_wdata[0]),
    .rdata (ref_ram_rdata[0])
  );

  sram_256x128 u_ref_ram1 (
    .clk   (core_clock),
    .ce    (ref_ram_ce[1]),
    .we    (ref_ram_we[1]),
    .addr  (ref_ram_addr[1]),
    .wdata (ref_ram_wdata[1]),
    .rdata (ref_ram_rdata[1])
  );

  sram_256x128 u_band_ram0 (
    .clk   (core_clock),
    .ce    (band_ram_ce[0]),
    .we    (band_ram_we[0]),
    .addr  (band_ram_addr[0]),
    .wdata (band_ram_wdata[0]),
    .rdata (band_ram_rdata[0])
  );

  sram_256x128 u_band_ram1 (
    .clk   (core_clock),
    .ce    (band_ram_ce[1]),
    .we    (band_ram_we[1]),
    .addr  (band_ram_addr[1]),
    .wdata (band_ram_wdata[1]),
    .rdata (band_ram_rdata[1])
  );

  sram_256x64 u_solve_ram0 (
    .clk   (core_clock),
    .ce    (solve_ram_ce[0]),
    .we    (solve_ram_we[0]),
    .addr  (solve_ram_addr[0]),
    .wdata (solve_ram_wdata[0]),
    .rdata (solve_ram_rdata[0])
  );

  sram_256x64 u_solve_ram1 (
    .clk   (core_clock),
    .ce    (solve_ram_ce[1]),
    .we    (solve_ram_we[1]),
    .addr  (solve_ram_addr[1]),
    .wdata (solve_ram_wdata[1]),
    .rdata (solve_ram_rdata[1])
  );

  // AHB SIDE
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic        access_ready;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [1:0]  band_enable;
  logic [11:0] delay_coarse;
  logic [31:0] band0_frequency;
  logic [31:0] band1_frequency;
  logic [31:0] band0_offset;
  logic [31:0] band1_offset;
  logic [7:0]  band0_delay;
  logic [7:0]  band1_delay;
  logic [31:0] diag_load;
  logic [31:0] pivot_threshold;
  logic        update_start;
  logic        update_abort;
  logic        status_busy;
  logic [2:0]  status_step;
  logic        status_done;
  logic [1:0]  status_fail;
  logic        status_overflow;
  logic        status_aborted;
  logic [31:0] capture_index;
  logic        update_done;
  logic        update_error;
  logic [1:0]  solve_owned;
  logic [1:0]  window_busy;

  ahb_slave u_ahb_slave (
    .clk               (h_clock),
    .reset             (h_reset),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  register_file u_register_file (
    .clk               (h_clock),
    .reset             (h_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .band_enable       (band_enable),
    .delay_coarse      (delay_coarse),
    .band0_frequency   (band0_frequency),
    .band1_frequency   (band1_frequency),
    .band0_offset      (band0_offset),
    .band1_offset      (band1_offset),
    .band0_delay       (band0_delay),
    .band1_delay       (band1_delay),
    .diag_load         (diag_load),
    .pivot_threshold   (pivot_threshold),
    .start             (update_start),
    .abort             (update_abort),
    .status_busy       (status_busy),
    .status_step       (status_step),
    .status_done       (status_done),
    .status_fail       (status_fail),
    .status_overflow   (status_overflow),
    .status_aborted    (status_aborted),
    .capture_index     (capture_index),
    .update_done       (update_done),
    .update_error      (update_error),
    .solve_owned       (solve_owned),
    .core_reset_seen   (core_reset_seen_h),
    .window_req        (window_req),
    .window_band       (window_band),
    .window_address    (window_address),
    .window_ack        (window_ack),
    .window_data       (window_data),
    .window_busy       (window_busy),
    .irq               (irq)
  );

  sequencer u_sequencer (
    .clk              (h_clock),
    .reset            (h_reset),
    .start            (update_start),
    .abort            (update_abort),
    .band_enable      (band_enable),
    .delay_coarse     (delay_coarse),
    .band0_frequency  (band0_frequency),
    .band1_frequency  (band1_frequency),
    .band0_offset     (band0_offset),
    .band1_offset     (band1_offset),
    .band0_delay      (band0_delay),
    .band1_delay      (band1_delay),
    .diag_load        (diag_load),
    .pivot_threshold  (pivot_threshold),
    .core_reset_in_h  (core_reset_in_h),
    .smp_reset_in_h   (smp_reset_in_h),
    .core_reset_seen  (core_reset_seen_h),
    .window_busy      (window_busy),
    .arm_req          (arm_req),
    .arm_coarse_delay (arm_coarse_delay),
    .arm_ack          (arm_ack),
    .arm_overflow     (arm_overflow),
    .arm_start_index  (arm_start_index),
    .eng_req          (eng_req),
    .eng_stop         (eng_stop),
    .eng_step         (eng_step),
    .eng_band         (eng_band),
    .eng_config       (eng_config),
    .eng_ack          (eng_ack),
    .eng_ack_cut      (eng_ack_cut),
    .solve_req        (solve_req),
    .solve_band       (solve_band),
    .solve_config     (solve_config),
    .solve_ack        (solve_ack),
    .solve_fail       (solve_fail),
    .status_busy      (status_busy),
    .status_step      (status_step),
    .status_done      (status_done),
    .status_fail      (status_fail),
    .status_overflow  (status_overflow),
    .status_aborted   (status_aborted),
    .capture_index    (capture_index),
    .solve_owned      (solve_owned),
    .update_done      (update_done),
    .update_error     (update_error)
  );

endmodule
