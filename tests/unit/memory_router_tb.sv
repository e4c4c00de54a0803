// Testbench of memory_router with random requests under the one-unit-per-RAM rule.
`timescale 1ns / 1ps

module memory_router_tb;

  logic [3:0]        writer_obs_ce;
  logic              writer_obs_we;
  logic [7:0]        writer_obs_addr;
  logic [127:0]      writer_obs_wdata;
  logic              writer_ref_ce;
  logic              writer_ref_we;
  logic [7:0]        writer_ref_addr;
  logic [127:0]      writer_ref_wdata0;
  logic [127:0]      writer_ref_wdata1;
  logic [3:0]        extractor_obs_ce;
  logic [7:0]        extractor_obs_addr;
  logic [127:0]      extractor_obs_rdata0;
  logic [127:0]      extractor_obs_rdata1;
  logic [127:0]      extractor_obs_rdata2;
  logic [127:0]      extractor_obs_rdata3;
  logic [1:0]        extractor_band_ce;
  logic              extractor_band_we;
  logic [7:0]        extractor_band_addr;
  logic [127:0]      extractor_band_wdata;
  logic [1:0]        gram_band_ce;
  logic [7:0]        gram_band_addr;
  logic [127:0]      gram_band_rdata0;
  logic [127:0]      gram_band_rdata1;
  logic [1:0]        gram_ref_ce;
  logic [7:0]        gram_ref_addr;
  logic [127:0]      gram_ref_rdata0;
  logic [127:0]      gram_ref_rdata1;
  logic [1:0]        gram_solve_ce;
  logic              gram_solve_we;
  logic [7:0]        gram_solve_addr;
  logic [63:0]       gram_solve_wdata;
  logic [1:0]        solver_solve_ce;
  logic              solver_solve_we;
  logic [7:0]        solver_solve_addr;
  logic [63:0]       solver_solve_wdata;
  logic [63:0]       solver_solve_rdata0;
  logic [63:0]       solver_solve_rdata1;
  logic [1:0]        stream_solve_ce;
  logic [7:0]        stream_solve_addr;
  logic [63:0]       stream_solve_rdata0;
  logic [63:0]       stream_solve_rdata1;
  logic [1:0]        control_solve_ce;
  logic [7:0]        control_solve_addr;
  logic [63:0]       control_solve_rdata0;
  logic [63:0]       control_solve_rdata1;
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

  memory_router u_router (.*);

  int errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", text);
  endtask

  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic idle_all();
    writer_obs_ce = '0;
    writer_obs_we = 1'b0;
    writer_obs_addr = '0;
    writer_obs_wdata = '0;
    writer_ref_ce = 1'b0;
    writer_ref_we = 1'b0;
    writer_ref_addr = '0;
    writer_ref_wdata0 = '0;
    writer_ref_wdata1 = '0;
    extractor_obs_ce = '0;
    extractor_obs_addr = '0;
    extractor_band_ce = '0;
    extractor_band_we = 1'b0;
    extractor_band_addr = '0;
    extractor_band_wdata = '0;
    gram_band_ce = '0;
    gram_band_addr = '0;
    gram_ref_ce = '0;
    gram_ref_addr = '0;
    gram_solve_ce = '0;
    gram_solve_we = 1'b0;
    gram_solve_addr = '0;
    gram_solve_wdata = '0;
    solver_solve_ce = '0;
    solver_solve_we = 1'b0;
    solver_solve_addr = '0;
    solver_solve_wdata = '0;
    stream_solve_ce = '0;
    stream_solve_addr = '0;
    control_solve_ce = '0;
    control_solve_addr = '0;
  endtask

  // Compares one RAM's inputs with the request of the unit that owns it, or with no access.
  task automatic expect_ram(input string name, input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] wdata,
                            input logic owner_ce, input logic owner_we, input logic [7:0] owner_addr, input logic [127:0] owner_wdata);
    if (ce !== owner_ce)
      report($sformatf("%s ce %b, expected %b", name, ce, owner_ce));
    else if (owner_ce && we !== owner_we)
      report($sformatf("%s we %b, expected %b", name, we, owner_we));
    else if (owner_ce && addr !== owner_addr)
      report($sformatf("%s addr %h, expected %h", name, addr, owner_addr));
    else if (owner_ce && owner_we && wdata !== owner_wdata)
      report($sformatf("%s wdata %h, expected %h", name, wdata, owner_wdata));
  endtask

  initial begin
    for (int trial = 0; trial < 20000; trial++) begin
      int step;
      idle_all();
      obs_ram_rdata = {random_wide(), random_wide(), random_wide(), random_wide()};
      ref_ram_rdata = {random_wide(), random_wide()};
      band_ram_rdata = {random_wide(), random_wide()};
      solve_ram_rdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      step = $urandom_range(2);

      // capture step
      if (step == 0) begin
        if ($urandom_range(1) != 0) begin
          writer_obs_ce = 4'b0001 << $urandom_range(3);
          writer_obs_we = 1'b1;
          writer_obs_addr = 8'($urandom());
          writer_obs_wdata = random_wide();
        end
        if ($urandom_range(1) != 0) begin
          writer_ref_ce = 1'b1;
          writer_ref_we = 1'b1;
          writer_ref_addr = 8'($urandom());
          writer_ref_wdata0 = random_wide();
          writer_ref_wdata1 = random_wide();
        end
      end

      // extract step
      if (step == 1) begin
        extractor_obs_ce = 4'($urandom());
        extractor_obs_addr = extractor_obs_ce != 0 ? 8'($urandom()) : 8'd0;
        if ($urandom_range(1) != 0) begin
          extractor_band_ce = 2'b01 << $urandom_range(1);
          extractor_band_we = 1'b1;
          extractor_band_addr = 8'($urandom());
          extractor_band_wdata = random_wide();
        end
      end

      // Gram, solve, stream and window reads, each solve RAM owned by at most one unit
      if (step == 2) begin
        gram_band_ce = 2'($urandom());
        gram_band_addr = gram_band_ce != 0 ? 8'($urandom()) : 8'd0;
        gram_ref_ce = 2'($urandom());
        gram_ref_addr = gram_ref_ce != 0 ? 8'($urandom()) : 8'd0;
        for (int ram = 0; ram < 2; ram++) begin
          case ($urandom_range(4))
            0: gram_solve_ce[ram] = 1'b1;
            1: solver_solve_ce[ram] = 1'b1;
            2: stream_solve_ce[ram] = 1'b1;
            3: control_solve_ce[ram] = 1'b1;
            default: ;
          endcase
        end
        if (gram_solve_ce != 0) begin
          gram_solve_we = 1'($urandom_range(1));
          gram_solve_addr = 8'($urandom());
          gram_solve_wdata = gram_solve_we ? {$urandom(), $urandom()} : 64'd0;
        end
        if (solver_solve_ce != 0) begin
          solver_solve_we = 1'($urandom_range(1));
          solver_solve_addr = 8'($urandom());
          solver_solve_wdata = solver_solve_we ? {$urandom(), $urandom()} : 64'd0;
        end
        if (stream_solve_ce != 0)
          stream_solve_addr = 8'($urandom());
        if (control_solve_ce != 0)
          control_solve_addr = 8'($urandom());
      end

      #1;

      for (int ram = 0; ram < 4; ram++) begin
        if (writer_obs_ce[ram])
          expect_ram($sformatf("obs RAM %0d", ram), obs_ram_ce[ram], obs_ram_we[ram], obs_ram_addr[ram], obs_ram_wdata[ram],
                     1'b1, 1'b1, writer_obs_addr, writer_obs_wdata);
        else
          expect_ram($sformatf("obs RAM %0d", ram), obs_ram_ce[ram], obs_ram_we[ram], obs_ram_addr[ram], obs_ram_wdata[ram],
                     extractor_obs_ce[ram], 1'b0, extractor_obs_addr, '0);
      end
      for (int ram = 0; ram < 2; ram++) begin
        if (writer_ref_ce)
          expect_ram($sformatf("ref RAM %0d", ram), ref_ram_ce[ram], ref_ram_we[ram], ref_ram_addr[ram], ref_ram_wdata[ram],
                     1'b1, 1'b1, writer_ref_addr, ram == 0 ? writer_ref_wdata0 : writer_ref_wdata1);
        else
          expect_ram($sformatf("ref RAM %0d", ram), ref_ram_ce[ram], ref_ram_we[ram], ref_ram_addr[ram], ref_ram_wdata[ram],
                     gram_ref_ce[ram], 1'b0, gram_ref_addr, '0);
        if (extractor_band_ce[ram])
          expect_ram($sformatf("band RAM %0d", ram), band_ram_ce[ram], band_ram_we[ram], band_ram_addr[ram], band_ram_wdata[ram],
                     1'b1, extractor_band_we, extractor_band_addr, extractor_band_wdata);
        else
          expect_ram($sformatf("band RAM %0d", ram), band_ram_ce[ram], band_ram_we[ram], band_ram_addr[ram], band_ram_wdata[ram],
                     gram_band_ce[ram], 1'b0, gram_band_addr, '0);
        if (gram_solve_ce[ram])
          expect_ram($sformatf("solve RAM %0d", ram), solve_ram_ce[ram], solve_ram_we[ram], solve_ram_addr[ram], 128'(solve_ram_wdata[ram]),
                     1'b1, gram_solve_we, gram_solve_addr, 128'(gram_solve_wdata));
        else if (solver_solve_ce[ram])
          expect_ram($sformatf("solve RAM %0d", ram), solve_ram_ce[ram], solve_ram_we[ram], solve_ram_addr[ram], 128'(solve_ram_wdata[ram]),
                     1'b1, solver_solve_we, solver_solve_addr, 128'(solver_solve_wdata));
        else if (stream_solve_ce[ram])
          expect_ram($sformatf("solve RAM %0d", ram), solve_ram_ce[ram], solve_ram_we[ram], solve_ram_addr[ram], 128'(solve_ram_wdata[ram]),
                     1'b1, 1'b0, stream_solve_addr, '0);
        else
          expect_ram($sformatf("solve RAM %0d", ram), solve_ram_ce[ram], solve_ram_we[ram], solve_ram_addr[ram], 128'(solve_ram_wdata[ram]),
                     control_solve_ce[ram], 1'b0, control_solve_addr, '0);
      end

      // read data fan-out
      if ({extractor_obs_rdata3, extractor_obs_rdata2, extractor_obs_rdata1, extractor_obs_rdata0} !== obs_ram_rdata
          || {gram_ref_rdata1, gram_ref_rdata0} !== ref_ram_rdata
          || {gram_band_rdata1, gram_band_rdata0} !== band_ram_rdata
          || {solver_solve_rdata1, solver_solve_rdata0} !== solve_ram_rdata
          || {stream_solve_rdata1, stream_solve_rdata0} !== solve_ram_rdata
          || {control_solve_rdata1, control_solve_rdata0} !== solve_ram_rdata)
        report($sformatf("read data fan-out differs in trial %0d", trial));
    end

    if (errors != 0)
      $fatal(1, "FAIL memory_router_tb: %0d errors", errors);
    $display("PASS memory_router_tb");
    $finish;
  end

endmodule
