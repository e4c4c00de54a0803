# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block, about 50,000 standard cells and 12 SRAM macros,
with an L-shaped outline around the actuator's notch, and its core clock
runs at 1.0625 GHz (941.176 ps).

![routed layout](doc/images/oeq_layout.png)

**Status: signed off.** Run 022 (runs/021) laid the design out in a clean
clone at f8aedf5 and signed it off in one `make -j4 signoff
SIGNOFF_FLAGS=--record` (2 h 15 min, exit status 0, with synthesis taken
from an earlier build folder of the same inputs): SIGNOFF PASS oeq: 27
passed, and the project's netlist, target, metal gap, foreign reset and
abstract checks passed. The head's stage inputs are those of f8aedf5. Every timing and power
figure rests on the fake SRAM macros' typical-only views, so each is an
estimate. The block is one flat level, so sign-off's levels item and flat
timing across a hierarchy do not apply. The RTL is frozen at 3eb841e (Plan,
RTL freeze), and the outline is the one declared at freeze.

## Targets

The measured figures are those of run 022.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 941.176 ps | 941.176 ps in every mode | sign-off |
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, sign-off |
| setup, func and capture, SS | 0 ps | +29.7 ps | sign-off |
| setup, shift, SS | 0 ps | +190.0 ps | sign-off |
| hold, every mode, SS / FF | 0 ps | +12.9 / +4.0 ps | sign-off |
| insertion delay, core_clk / smp_clk, SS | 350 ps | 332.2 / 221.7 ps | `make check-targets` |
| skew per domain, SS / FF | 80 ps | core_clk 39.9 / 33.5, smp_clk 26.2 / 25.4, hclk 42.5 / 29.0 ps | `make check-targets` |
| clock-path slew, SS / FF | 75 ps (SDC) | 68.8 ps at clkbuf_leaf_14_smp_clock_regs/A / 68.3 ps at clkbuf_regs_0_/A, 0 of 9,762 clock-tree pins over | `make check-targets` |
| register and SRAM clock-pin slew, TT | 60 ps | 38.8 ps | `make check-targets`; sign-off's clocks item passes |
| scan_en to every SE pin, SS (the project's bound, two core_clk periods) | 1,882.4 ps | 1,624.1 ps at u_solver.u_fma.add_y[36]/SE, 0 of 7,563 over | `make check-targets` |
| port budgets and skew at port registers | sign-off's budget | pass | sign-off |
| SLVT share of cells | 35% | 9.5% (5,261 of 55,230 standard cells) | `make check-targets` |
| static IR drop | 2.5% | 2.09% VDD (14.6 mV), 1.82% VSS | sign-off |
| power at TT, workload | none | 102.6 mW (sign-off); 102.54 mW at TT and 100.08 mW at SS | sign-off, `make power-report` |
| utilization of the L | 52% at the floorplan | 52.1% at the floorplan, 56.1% routed (21,506 of 38,361 um2) | `make check-targets` |
| standard cells, LANES = 4 | about 50,000 | 50,124 at synthesis (sign-off's count), 55,230 in the final layout, 8,181 um2 | sign-off |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers; drc and lvs pass (also with `--seed 15`) | sign-off |
| end-to-end gaps along M4 to M7, whole GDS | 40 nm (the kit's M4.S.2 to M7.S.2) | none under 40 nm | `make check-metal-gaps` |
| testbench coverage, lines / branches | 90% | 99.1% / 98.6% | sign-off |
| mutants caught, all / control | 85% / 70% | 86.7% / 80.0% (26 of 30, 16 of 20) | sign-off |

The outline at RTL freeze is a bounding box of 264.870 x 176.580 um on the
placement grid, with the notch above x = 158.922 um and y = 97.200 um.
Power is `make power-report`, with the workload's activity. The macros'
share is from their typical views, and the total adds the specification's
40.00 mW for the macros as sign-off does.

## Weaknesses

None of these is a failed check.

* Hold at FF is +4.0 ps in every mode, into the reference FIFO macro's
  write data (fifo_ref_data[33]), where a Vt swap cannot help. Every hold
  repair works to 10 ps.
* The worst clock-path slew is 68.8 ps at SS, 6.2 ps inside the 75 ps
  limit, against 73.9 ps in run 020. The figure moves by several ps from
  one layout to the next, and only `make check-targets` would show it
  crossing.
* core_clk insertion is 332.2 ps, 17.8 ps under the 350 ps limit.
* The layout holds 1,938 hold buffers, against 1,855 in release 1.1.
  The tree stage's rules for macros add leaves and clone gates, and the tree
  and shift stages insert 1,233 and 631 of them (`make hold-census`).
* Sign-off's drc item reads 98 of the die's 486 windows of 10 um. The
  project's metal gap check covers the whole GDS, but only for end-to-end
  gaps along M4 to M7; the kit's other rules are read in the sampled
  windows alone (the default draw and seed 15 were run on run 022).
* Eight mutants of the sign-off draw survive: 2, 7, 19 and 27 of all
  modules and 95, 101, 103 and 105 in control logic. The verification
  notes (Mutation score) argue for each that no port can show it. No tool
  proved any of them equivalent.
* In run 022 the sign-off's lock item had no lock to compare in the clone's
  folder and did not apply. `signoff run --only lock` passed in the
  working checkout with the sign-off files of f8aedf5 (3 of 3 items).
* The controller check with the whole SDF annotated ran on run 004's layout
  only; later layouts annotate the clock roots' fan-in.
* The flow's own timing reports count at most 1,000 failing endpoints per
  clock, since a path search returns no more.

## Rebuilding

At the head every stage input is that of f8aedf5. In a clean clone, link
`build/` to an empty folder and run `make -j4 signoff`, which lays the
design out again from run 022's inputs and runs sign-off and the project's
checks. In run 020 a whole such run took 1 h 41 min on a machine that ran
nothing else; run 022, which reused synthesis and shared the machine with
a second drc run, took 2 h 15 min.

| layout | commit | record |
|---|---|---|
| run 022 (signed off) | the head, or f8aedf5 | runs/021 |
| run 020 (SIGNOFF PASS, superseded) | 1164cff | runs/020 |
| run 018 (signed off; RTL with fault S6 of the design review) | dde6e8a | runs/018 |
| release 1.1 | a1a00ce | runs/014 |
| release 1.0 | d51d807 | runs/010 |

The layouts above run 022, releases included, were built with the same
0.24 um west ports and the same first M5 strap as run 021, whose GDS has six
west ports 8 nm from the grid's M4 pads, against the kit's 40 nm (M4.S.2,
runs/021). Only run 021's GDS was measured.

`eco/release-1.1/` keeps release 1.1's eco-stage scripts that moved clock
pins and added a port buffer by name. They run at a1a00ce, release 1.1's
commit; the head's flow does not run them.

`.ci/run`, which runs `make ci`, took 707 s (exit status 0) in a clean clone
with an empty HOME at e11245a. On the
machine before, it took 1,193 to 1,725 s in such clones and 1,775 s in the
last landing check, against an aim of 20 minutes.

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
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants, the model self-test, the flow through placement with its checks and `signoff run --early`, and the foreign reset check |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make eco` | the tree, route and eco stages: Vt swaps for setup, hold and slew in each mode on the route stage's extraction, with no routing (the finish starts from it) |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run signoff/oeq.toml`, the project's netlist checks, the target check, the metal gap check, the foreign reset check and the abstract check, each with its failing-input demonstration |
| `make power-report` | power of the final layout at TT and SS by clock domain and for the macros, with the workload's activity |
| `make layout-picture` | the picture above, from the final layout |
| `make hold-census` | hold buffers of the final layout by stage and endpoint, and the scan links' hold with and without them |
| `make setup-diagnosis` | setup at SS of a routed layout by launching and capturing unit, and its worst 20 paths stage by stage (`DIAGNOSIS_ODB`, `DIAGNOSIS_SPEF` name another layout) |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at SS and FF, netlist and an SDC per mode in `build/oeq/handoff/` |
| `make check-targets`, `make check-abstract` | the targets that sign-off does not measure, and the abstract against the layout |
| `make check-metal-gaps` | end-to-end gaps along M4 to M7 over the whole final GDS |
| `make check-reset-reads` | each reset copy released on another clock is read by at most one flop of that clock (RTL) |
| `make bench-extra` | thirteen bench runs outside CI: DR2 cases, the remaining coefficient sets, late resets, cut sets, reset sweeps and stream-end sweeps |
| `make place-report` | density map and coefficient port paths of the placement |
| `make -C tests/unit` | unit testbenches |
| `make -C tests/netlist all fails` | controller, X and scan shift checks, and their failing-input demonstrations |

The test command for CI is `make ci`.
