# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block at 1.0625 GHz, about 50,000 standard cells and 12
SRAM macros, with an L-shaped outline around the actuator's notch.

![routed layout](doc/images/oeq_layout.png)

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze). The
bench passes and covers 99.2% of the RTL's lines and 98.8% of its branches.
The layout of runs/004 was rebuilt from synthesis at the head of main through
the clock trees, a shift-mode repair stage, routing, fill and GDS, and meets
setup and hold in the functional mode at every corner. The full sign-off run
on it (runs/004) still misses slew at 37 pins, the test-mode reset path to
hrdata by 15 ps, one scan input in capture mode by 4 ps, clock-pin slew and
port skew on core_clk, the comparison of the final netlist with the RTL, and
the clock-tree targets below. Each miss stands in `signoff/pending` with its figure. The
post-route repair stage stops in detailed routing (DRT-1231), so the finish
starts from the routed database.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, runs/004 |
| setup at SS, func, core_clk | 0 ps | +4.3 ps routed (flow's extraction) | runs/004 |
| setup at SS, func, smp_clk and hclk | 0 ps | +277 ps and +716 ps routed | runs/004 |
| hold, func, SS and FF | 0 ps | +29.6 ps and +4.4 ps routed | runs/004 |
| setup and hold, shift and capture | 0 ps | setup -15.1 ps (core_rst_n to hrdata, 2 endpoints); capture hold -4.2 ps (one scan_in path); shift hold met | runs/004, sign-off |
| insertion delay, core_clk / smp_clk | 350 ps | 372.7 / 225.9 ps latest (means 332.1 / 212.8 ps) | runs/004, `make check-targets` |
| skew per domain | 80 ps | core_clk 94.4 ps (SS), 82.9 ps (FF); smp_clk 27.1; hclk 46.1 | runs/004, `make check-targets` |
| SLVT share of cells | 35% | 6.3% | runs/004 |
| static IR drop per rail | 2.5% | VDD 2.28%, VSS 1.82% | runs/004, sign-off |
| utilization of the L | 52% at the floorplan | 52.0% floorplan, 57.2% routed | runs/004 |
| standard cells, LANES = 4 | about 50,000 | 50,269 at synthesis | runs/001 |
| testbench coverage, lines and branches | 90% | 99.2% and 98.8% | runs/004, sign-off |
| mutants caught, all / control | 85% / 70% | 87% / 75% | runs/004, sign-off |
| DRC, LVS | no class beyond a stock block's | none beyond a stock block's on 98 of 486 windows; lvs passes | runs/004, sign-off |

Figures that rest on the fake SRAM macros' typical-only timing views are
estimates. The outline at RTL freeze is a bounding box of 264.870 x 176.580 um
on the placement grid, with the notch above x = 158.922 um and y = 97.200 um.

The design is one flat level, so flat timing across a hierarchy does not
apply.

The four-state simulation of the synthesized netlist (`tests/netlist`,
xcheck) fails: coef_first, coef_last and coef_enable are unknown after reset
while coef_valid is low, because the output register loads the queue head's
flags, which reset leaves unknown. It is listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `oeq` |
| `tb/` | self-checking top-level testbench and the fakeregfile model |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tests/unit/` | unit testbenches (`make -C tests/unit`) |
| `tests/netlist/` | controller, X and scan shift netlist checks |
| `constraints/` | one SDC per mode (func, shift, capture) and their shared parts |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/settings.mk` |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, integration notes, verification, design review |
| `runs/` | run table and records |

## Use

The project needs Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and can be a link to a
scratch disk.

| command | does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants, the model self-test, and the flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/oeq.toml`, the project's netlist checks and the target check |
| `make place-report` | density map and coefficient port paths of the placement |
| `make -C tests/unit` | unit testbenches |
| `make -C tests/netlist all fails` | controller, X and scan shift checks, and their failing-input demonstrations |

The test command for CI is `make ci`.
