// Joins the engines' SRAM requests per RAM and fans the read data back out.
module memory_router (
  // capture_writer
  input  logic [3:0]         writer_obs_ce,
  input  logic               writer_obs_we,
  input  logic [7:0]         writer_obs_addr,
  input  logic [127:0]       writer_obs_wdata,
  input  logic               writer_ref_ce,
  input  logic               writer_ref_we,
  input  logic [7:0]         writer_ref_addr,
  input  logic [127:0]       writer_ref_wdata0,
  input  logic [127:0]       writer_ref_wdata1,

  // band_extractor
  input  logic [3:0]         extractor_obs_ce,
  input  logic [7:0]         extractor_obs_addr,
  output logic [127:0]       extractor_obs_rdata0,
  output logic [127:0]       extractor_obs_rdata1,
  output logic [127:0]       extractor_obs_rdata2,
  output logic [127:0]       extractor_obs_rdata3,
  input  logic [1:0]         extractor_band_ce,
  input  logic               extractor_band_we,
  input  logic [7:0]         extractor_band_addr,
  input  logic [127:0]       extractor_band_wdata,

  // gram_engine
  input  logic [1:0]         gram_band_ce,
  input  logic [7:0]         gram_band_addr,
  output logic [127:0]       gram_band_rdata0,
  output logic [127:0]       gram_band_rdata1,
  input  logic [1:0]         gram_ref_ce,
  input  logic [7:0]         gram_ref_addr,
  output logic [127:0]       gram_ref_rdata0,
  output logic [127:0]       gram_ref_rdata1,
  input  logic [1:0]         gram_solve_ce,
  input  logic               gram_solve_we,
  input  logic [7:0]         gram_solve_addr,
  input  logic [63:0]        gram_solve_wdata,

  // solver
  input  logic [1:0]         solver_solve_ce,
  input  logic               solver_solve_we,
  input  logic [7:0]         solver_solve_addr,
  input  logic [63:0]        solver_solve_wdata,
  output logic [63:0]        solver_solve_rdata0,
  output logic [63:0]        solver_solve_rdata1,

  // coef_stream
  input  logic [1:0]         stream_solve_ce,
  input  logic [7:0]         stream_solve_addr,
  output logic [63:0]        stream_solve_rdata0,
  output logic [63:0]        stream_solve_rdata1,

  // core_control
  input  logic [1:0]         control_solve_ce,
  input  logic [7:0]         control_solve_addr,
  output logic [63:0]        control_solve_rdata0,
  output logic [63:0]        control_solve_rdata1,

  // observation RAMs
  output logic [3:0]         obs_ram_ce,
  output logic [3:0]         obs_ram_we,
  output logic [3:0][7:0]    obs_ram_addr,
  output logic [3:0][127:0]  obs_ram_wdata,
  input  logic [3:0][127:0]  obs_ram_rdata,

  // reference RAMs
  output logic [1:0]         ref_ram_ce,
  output logic [1:0]         ref_ram_we,
  output logic [1:0][7:0]    ref_ram_addr,
  output logic [1:0][127:0]  ref_ram_wdata,
  input  logic [1:0][127:0]  ref_ram_rdata,

  // band RAMs
  output logic [1:0]         band_ram_ce,
  output logic [1:0]         band_ram_we,
  output logic [1:0][7:0]    band_ram_addr,
  output logic [1:0][127:0]  band_ram_wdata,
  input  logic [1:0][127:0]  band_ram_rdata,

  // solve RAMs
  output logic [1:0]         solve_ram_ce,
  output logic [1:0]         solve_ram_we,
  output logic [1:0][7:0]    solve_ram_addr,
  output logic [1:0][63:0]   solve_ram_wdata,
  input  logic [1:0][63:0]   solve_ram_rdata
);

  // OBSERVATION RAMS
  // The writer and the extractor never run together, so a plain OR of their requests is enough.
  for (genvar ram = 0; ram < 4; ram++) begin : g_obs
    assign obs_ram_ce[ram]    = writer_obs_ce[ram] | extractor_obs_ce[ram];
    assign obs_ram_we[ram]    = writer_obs_we;
    assign obs_ram_addr[ram]  = writer_obs_addr | extractor_obs_addr;
    assign obs_ram_wdata[ram] = writer_obs_wdata;
  end

  assign extractor_obs_rdata0 = obs_ram_rdata[0];
  assign extractor_obs_rdata1 = obs_ram_rdata[1];
  assign extractor_obs_rdata2 = obs_ram_rdata[2];
  assign extractor_obs_rdata3 = obs_ram_rdata[3];

  // REFERENCE RAMS
  for (genvar ram = 0; ram < 2; ram++) begin : g_ref
    assign ref_ram_ce[ram]   = writer_ref_ce | gram_ref_ce[ram];
    assign ref_ram_we[ram]   = writer_ref_we;
    assign ref_ram_addr[ram] = writer_ref_addr | gram_ref_addr;
  end

  assign ref_ram_wdata[0] = writer_ref_wdata0;
  assign ref_ram_wdata[1] = writer_ref_wdata1;
  assign gram_ref_rdata0  = ref_ram_rdata[0];
  assign gram_ref_rdata1  = ref_ram_rdata[1];

  // BAND RAMS
  for (genvar ram = 0; ram < 2; ram++) begin : g_band
    assign band_ram_ce[ram]    = extractor_band_ce[ram] | gram_band_ce[ram];
    assign band_ram_we[ram]    = extractor_band_we;
    assign band_ram_addr[ram]  = extractor_band_addr | gram_band_addr;
    assign band_ram_wdata[ram] = extractor_band_wdata;
  end

  assign gram_band_rdata0 = band_ram_rdata[0];
  assign gram_band_rdata1 = band_ram_rdata[1];

  // SOLVE RAMS
  // Every request is qualified by its own chip enable before the OR, because Gram of one band
  // runs beside the solve of the other and window reads run beside either.
  for (genvar ram = 0; ram < 2; ram++) begin : g_solve
    assign solve_ram_ce[ram]    = gram_solve_ce[ram] | solver_solve_ce[ram] | stream_solve_ce[ram] | control_solve_ce[ram];
    assign solve_ram_we[ram]    = (gram_solve_ce[ram] & gram_solve_we) | (solver_solve_ce[ram] & solver_solve_we);
    assign solve_ram_addr[ram]  = ({8{gram_solve_ce[ram]}} & gram_solve_addr)
                                | ({8{solver_solve_ce[ram]}} & solver_solve_addr)
                                | ({8{stream_solve_ce[ram]}} & stream_solve_addr)
                                | ({8{control_solve_ce[ram]}} & control_solve_addr);
    assign solve_ram_wdata[ram] = ({64{gram_solve_ce[ram]}} & gram_solve_wdata)
                                | ({64{solver_solve_ce[ram]}} & solver_solve_wdata);
  end

  assign solver_solve_rdata0  = solve_ram_rdata[0];
  assign solver_solve_rdata1  = solve_ram_rdata[1];
  assign stream_solve_rdata0  = solve_ram_rdata[0];
  assign stream_solve_rdata1  = solve_ram_rdata[1];
  assign control_solve_rdata0 = solve_ram_rdata[0];
  assign control_solve_rdata1 = solve_ram_rdata[1];

endmodule
