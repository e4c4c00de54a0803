# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block at 1.0625 GHz, about 50,000 standard cells and 12
SRAM macros, with an L-shaped outline around the actuator's notch.

![routed layout](doc/images/oeq_layout.png)

**Status: not signed off; release 1.0 is not declared.** The RTL is frozen
(doc/plan.rst, RTL freeze), and the outline is the one declared at freeze.
The last full sign-off run is that of runs/006 (`make signoff` on the routed
layout of run 006, commit 6d37c73 for the finish and sign-off, e9c9d99 for
the tree and route; figures in runs/signoff.csv). Its verdict is SIGNOFF
FAIL, on one real miss and on five pending rows under which nothing failed
any more (now removed):

* `clocks`: 3 register clock pins over 60 ps at TT, worst 68.3 ps at
  u_solver.op_b[2]/CLK.

The project's own target check misses two more items, on the same corner
of the core_clk tree: core_clk insertion 359.4 ps against 350 ps (the same
three solver flops, 23 um from their leaf buffer), and 109.4 ps of
clock-path slew against the SDC's 75 ps at a leaf buffer input on the same
branch. Every other check of sign-off passes (rtl, equiv, crossings, gatesim,
routing, drc, lvs, power and ir among them; slack and electrical failed only
on the stale rows), in every mode at both corners. The project's netlist
checks, the abstract check and the bench pass. `signoff/pending` lists the three open items with their
figures and causes. The fix is known (move the outlying flops to a nearer
leaf and repair timing on the routed database), but the eco stage stopped on
this database (RSZ-0074, then EST-0104 in four trial set-ups), so the finish
now starts from the route stage (FINISH_SOURCE = route, as in run 006; the
eco stage stays as `make eco`). `make signoff` at the head of main rebuilds
run 006 from a clean checkout; that clean rebuild has not been run (several
hours: detailed routing alone took 2.4 hours in run 006).

What changed since runs/004, with the run that showed it:

* Synthesis keeps the RTL's register names (arrays mapped word by word,
  state machines not recoded, every flop kept): sign-off's rtl check passes
  (runs/005 trial, runs/006 sign-off), where runs/004 had 1,697 registers
  and 34 RAM inputs different.
* coef_first, coef_last and coef_enable are known after reset: the
  four-state check passes (runs/006).
* The core_clk tree is laid out by script from the pin at the sinks'
  centroid. Routed (runs/006): mean 303.6 ps, skew 74.1 ps at SS and 70.4 ps
  at FF, against a latest arrival of 372.7 ps and skew of 94.4 / 82.9 ps in
  runs/004. The trunk carries
  a double-spacing rule at default width; at double width the router did not
  converge (run 005).
* The test-mode path from core_rst_n to hrdata is bounded by the scan_clk
  period that captures it; shift and capture now meet setup and hold
  (runs/006).
* Slew, capacitance, setup and hold are repaired in every mode after global
  route; the routed layout has no slew miss in sign-off (runs/006).
* Hand-off views, the abstract check, the controller check on the routed
  netlist with SDF at SS and FF, and the power report by clock domain.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, sign-off of runs/006 |
| setup, func and capture, SS | 0 ps | +18.0 ps (u_solver.phase[1] to op_b[2]) | runs/006, sign-off |
| setup, shift, SS | 0 ps | +165.3 ps | runs/006, sign-off |
| hold, func and capture, FF | 0 ps | +16.8 ps | runs/006, sign-off |
| hold, shift, FF | 0 ps | +4.7 ps (scan_in[5]) | runs/006, sign-off |
| insertion delay, core_clk / smp_clk, SS | 350 ps | **359.4 ps (miss)** / 234.4 ps | runs/006, `make check-targets` |
| skew per domain, SS / FF | 80 ps | core_clk 74.1 / 70.4, smp_clk 28.8 / 22.1, hclk 45.7 / 32.4 ps | runs/006, `make check-targets` |
| clock-path slew, SS and FF | 75 ps (SDC) | **109.4 ps at u_core_clock_leaf_343/A (miss, 6 pins at SS)** | runs/006, `make check-targets` |
| register clock-pin slew, TT | 60 ps | **68.3 ps (miss, 3 pins)** | runs/006, sign-off |
| port skew against the mean arrival | sign-off's budget | pass | runs/006, sign-off |
| SLVT share of cells | 35% | 8.1% | runs/006, `make check-targets` |
| static IR drop | 2.5% | 2.08% (14.6 mV) | runs/006, sign-off |
| power at TT, workload | none | 102.4 mW, of which 81.2 mW macros (40.0 mW the specification's per-instance figure) | runs/006, sign-off |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan, 58.2% routed | runs/006, `make check-targets` |
| standard cells, LANES = 4 | about 50,000 | 50,070 at synthesis (sign-off's count) | runs/006 |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers; drc and lvs pass | runs/006, sign-off |
| testbench coverage, lines and branches | 90% | 99.2% and 98.8% | runs/006, sign-off |
| mutants caught, all / control | 85% / 70% | 86.7% / 75% | runs/006, sign-off |

Every timing and power figure above rests on the fake SRAM macros'
typical-only views, so each is an estimate. The outline at RTL freeze is a
bounding box of 264.870 x 176.580 um on the placement grid, with the notch
above x = 158.922 um and y = 97.200 um.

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
| `make power-report` | power of the final layout at TT and SS by clock domain and for the macros, with the workload's activity |
| `make layout-picture` | the picture above, from the final layout |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist and an SDC per mode in `build/oeq/handoff/` |
| `make check-targets`, `make check-abstract` | the targets that sign-off does not measure, and the abstract against the layout |
| `make bench-extra` | twelve bench runs outside CI: DR2 cases, the remaining coefficient sets, late resets, cut sets and reset sweeps |
| `make place-report` | density map and coefficient port paths of the placement |
| `make -C tests/unit` | unit testbenches |
| `make -C tests/netlist all fails` | controller, X and scan shift checks, and their failing-input demonstrations |

The test command for CI is `make ci`.
