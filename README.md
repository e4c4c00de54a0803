# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block at 1.0625 GHz, about 50,000 standard cells and 12
SRAM macros, with an L-shaped outline around the actuator's notch.

![routed layout](doc/images/oeq_layout.png)

**Status: SIGNOFF PASS on run 007; not signed off by the project's own
target check (one miss, below); release 1.0 is not declared, since no
clean-checkout `make signoff` has finished.** The RTL is frozen
(doc/plan.rst, RTL freeze), and the outline is the one declared at freeze.
The layout of record is run 007 (runs/007): run 006's routed database with
the eco stage on it, which moves five clock pins to nearer tree drivers,
routes their nets again and repairs setup by ten Vt swaps (commits f440122
and 76fd5a6 for the eco, 76fd5a6 for the finish, hand-off views and
sign-off; e9c9d99 for the tree and route). Sign-off on run 007 reads:

```
SIGNOFF PASS oeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

in every mode at both corners (setup +10.4 ps, hold +4.2 ps, clock-pin
slew at TT 59.1 ps, 0 router markers, drc and lvs pass; runs/signoff.csv).
The run before it failed only on a pending row whose item now passed, which
was then removed (runs/007).

The project's target check misses one item on run 007: clock-path slew,
84.4 ps at u_core_clock_region_4/A at SS against the SDC's 75 ps, on 4 of
9,356 clock-tree pins (2 at FF), two on a long trunk net and two on the net
of one solver clock gate. It stays in `signoff/pending` with its cause.
Insertion (322.5 ps against 350), skew (36.4 ps at SS, 26.5 at FF), sink
slew at TT (59.1 ps against 60) and the SLVT share pass. The project's
netlist checks (controller with and without SDF, X, scan shift), the
abstract check and every demonstration pass or reject as they must on run
007. The parts of `make signoff` ran as separate make targets side by side
on run 007's build folder (runs/007).

**The head of main no longer rebuilds run 007.** Since commit 016a810 the
tree stage makes run 007's five clock pin moves itself, adds a second trunk
repeater for tree units more than 70 um from theirs and uses an ICGx8DC for
clock gates over more than four leaves, so that the block is routed once
and the eco keeps the route stage's detailed route; the back end runs on 14
threads. Run 008 (runs/008), the first clean-checkout `make signoff` with
these, was stopped in detailed routing: one M5 spacing marker at the notch's
lower edge stood through 64 iterations and a full DRC round, and eleven
delay buffers on one region net read up to 99.4 ps at global route. Run 009
(runs/009) carries fixes for both causes. The delay buffers stand halfway
between their driver and their input, and the worst clock-tree input at
global route reads 67.8 ps. The route stage obstructs the in-die part of the
gcells that cross the notch's edges on M4 to M7: with the port rows left out,
the one marker came back between two ports; with the whole edges obstructed
and a narrow window at each port (the head), about two markers stood at each
port after 22 iterations, and the run was stopped there, since it could not
end within the session. No routed figure of the new tree exists yet. The
finish takes the strips out before the final views; no run has reached it.
Run 007's figures below come from the flow at 76fd5a6.

What changed since runs/004, with the run that showed it:

* Synthesis keeps the RTL's register names (arrays mapped word by word,
  state machines not recoded, every flop kept): sign-off's rtl check passes
  (runs/005 trial, runs/006 and runs/007 sign-off), where runs/004 had 1,697
  registers and 34 RAM inputs different.
* coef_first, coef_last and coef_enable are known after reset: the
  four-state check passes (runs/006, runs/007).
* The core_clk tree is laid out by script from the pin at the sinks'
  centroid, and the eco moved the pins of one leaf whose feed went round an
  SRAM. Routed (runs/007): mean 304.4 ps, latest 322.5 ps, skew 36.4 ps at
  SS and 26.5 ps at FF, against a latest arrival of 372.7 ps and skew of
  94.4 / 82.9 ps in runs/004 and 359.4 / 74.1 ps in runs/006. The trunk
  carries a double-spacing rule at default width; at double width the
  router did not converge (run 005).
* The test-mode path from core_rst_n to hrdata is bounded by the scan_clk
  period that captures it; shift and capture meet setup and hold (runs/006,
  runs/007).
* Slew, capacitance, setup and hold are repaired in every mode after global
  route; the routed layout has no slew miss in sign-off (runs/006). The eco
  stage on the routed database adds no cell and keeps every footprint: clock
  pin moves, a detailed route with a retry on DRT-1231, and Vt swaps on the
  extraction in each mode (runs/007).
* Hand-off views, the abstract check, the controller check on the routed
  netlist with SDF at SS and FF, and the power report by clock domain.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, sign-off of runs/007 |
| setup, func and capture, SS | 0 ps | +10.4 ps (u_solver.phase[0] to op_b[2]) | runs/007, sign-off |
| setup, shift, SS | 0 ps | +165.4 ps | runs/007, sign-off |
| hold, every mode, FF | 0 ps | +4.2 ps (u_solver.op_a[3] to the scan input of stage_b[0][6]) | runs/007, sign-off |
| insertion delay, core_clk / smp_clk, SS | 350 ps | 322.5 ps / 234.4 ps | runs/007, `make check-targets` |
| skew per domain, SS / FF | 80 ps | core_clk 36.4 / 26.5, smp_clk 28.8 / 22.1, hclk 45.7 / 32.4 ps | runs/007, `make check-targets` |
| clock-path slew, SS and FF | 75 ps (SDC) | **84.4 ps at u_core_clock_region_4/A (miss, 4 pins at SS, 2 at FF)** | runs/007, `make check-targets` |
| register clock-pin slew, TT | 60 ps | 59.1 ps | runs/007, sign-off and `make check-targets` |
| port skew against the mean arrival | sign-off's budget | pass | runs/007, sign-off |
| SLVT share of cells | 35% | 8.1% | runs/007, `make check-targets` |
| static IR drop | 2.5% | 2.08% (14.6 mV) | runs/007, sign-off |
| power at TT, workload | none | 102.4 mW, of which 81.2 mW macros (40.0 mW the specification's per-instance figure); by group 102.28 mW at TT and 99.75 mW at SS, core_clk 19.85 / 17.41 mW (doc/plan.rst, Power) | runs/007, sign-off and `make power-report` |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan, 58.2% routed | runs/007, `make check-targets` |
| standard cells, LANES = 4 | about 50,000 | 50,070 at synthesis (sign-off's count) | runs/007 (run 006's synthesis) |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers; drc and lvs pass | runs/007, sign-off |
| testbench coverage, lines and branches | 90% | 99.2% and 98.8% | runs/007, sign-off |
| mutants caught, all / control | 85% / 70% | 86.7% / 75% | runs/007, sign-off |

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
| `make eco` | the tree, route and eco stages: clock pin moves on the routed database and their detailed route (none at present; the tree stage makes its own), extraction, and Vt swaps in each mode (the finish starts from it) |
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
