# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block at 1.0625 GHz, about 50,000 standard cells and 12
SRAM macros, with an L-shaped outline around the actuator's notch.

![routed layout](doc/images/oeq_layout.png)

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze), and
the outline is the one declared at freeze. The last full sign-off run is that
of runs/004, which still misses the items in `signoff/pending`. Run 005, the
closure rebuild from synthesis with every fix below, reached detailed routing
in this session but did not finish it, so it has no routed figures and no
sign-off run yet (runs/005).

What changed since runs/004, with the run that showed it:

* Synthesis keeps the RTL's register names (arrays mapped word by word,
  state machines not recoded, every flop kept). Sign-off's rtl, equiv,
  structure and crossings checks pass on run 005's netlist after the clock
  tree stage (a copy whose tree nets carry the names that `flow/cts.tcl`
  now gives them), where runs/004 had 1,697 registers and 34 RAM inputs
  different from the RTL. Scan shift passes on the same netlist.
* coef_first, coef_last and coef_enable are known after reset. The
  four-state simulation passes on run 005's synthesized netlist.
* The core_clk tree is laid out by script from the pin at the sinks'
  centroid. At run 005's tree stage its latest arrival is 298.7 ps and its
  skew 22.2 ps at SS, against 367.4 ps and 98.3 ps in runs/004.
* The test-mode path from core_rst_n to hrdata is bounded by the scan_clk
  period that captures it.
* The post-route eco stage completes: on runs/004's routed database it took
  the slew misses from 64 to 0 and gave +27.0 ps of setup and +7.0 ps of
  hold in every mode, with no router marker. The route stage repairs slew,
  setup and hold in every mode after global route (on runs/004's database,
  tested up to global route only). Neither has run on run 005's layout.
* The hand-off views and the abstract check (`make handoff`,
  `make check-abstract`) and twelve bench runs outside CI
  (`make bench-extra`, 12 of 12 pass).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, runs/004 and CI at c59da7d |
| setup at SS, func, core_clk | 0 ps | +4.3 ps routed (flow's extraction); +21.4 ps at run 005's tree stage | runs/004, runs/005 |
| setup at SS, func, smp_clk and hclk | 0 ps | +277 ps and +716 ps routed | runs/004 |
| hold, func, SS and FF | 0 ps | +29.6 ps and +4.4 ps routed; +15.3 ps at FF at run 005's tree stage | runs/004, runs/005 |
| setup and hold, shift and capture | 0 ps | routed: setup -15.1 ps (core_rst_n to hrdata, now bounded by scan_clk), capture hold -4.2 ps | runs/004, sign-off |
| insertion delay, core_clk / smp_clk | 350 ps | 298.7 / 243.4 ps latest at the tree stage; 372.7 / 225.9 ps routed in runs/004 | runs/005, runs/004 |
| skew per domain | 80 ps | core_clk 22.2 ps, smp_clk 31.6 ps, hclk 43.8 ps at the tree stage (SS); core_clk 94.4 ps routed in runs/004 | runs/005, runs/004 |
| SLVT share of cells | 35% | 6.3% | runs/004 |
| static IR drop per rail | 2.5% | VDD 2.28%, VSS 1.82% | runs/004, sign-off |
| utilization of the L | 52% at the floorplan | 51.9% floorplan (run 005's netlist in the frozen outline); 57.2% routed in runs/004 | runs/005, runs/004 |
| standard cells, LANES = 4 | about 50,000 | 50,060 at synthesis | runs/005 |
| testbench coverage, lines and branches | 90% | 99.2% and 98.8% | CI at c59da7d, sign-off |
| mutants caught, all / control | 85% / 70% | 87% / 75% | CI at c59da7d, sign-off |
| DRC, LVS | no class beyond a stock block's | none beyond a stock block's on 98 of 486 windows; lvs passes | runs/004, sign-off |

Figures that rest on the fake SRAM macros' typical-only timing views are
estimates, which covers every timing figure above. The outline at RTL freeze
is a bounding box of 264.870 x 176.580 um on the placement grid, with the
notch above x = 158.922 um and y = 97.200 um.

The design is one flat level, so flat timing across a hierarchy does not
apply.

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
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/oeq.toml`, the project's netlist checks, the target check and the abstract check, each with its failing-input demonstration |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist and an SDC per mode in `build/oeq/handoff/` |
| `make check-targets`, `make check-abstract` | the targets that sign-off does not measure, and the abstract against the layout |
| `make bench-extra` | twelve bench runs outside CI: DR2 cases, the remaining coefficient sets, late resets, cut sets and reset sweeps |
| `make place-report` | density map and coefficient port paths of the placement |
| `make -C tests/unit` | unit testbenches |
| `make -C tests/netlist all fails` | controller, X and scan shift checks, and their failing-input demonstrations |

The test command for CI is `make ci`.
