# Bekasi-OEQ

Bekasi-OEQ (`oeq`) is the dual-band observation equalizer estimator of a radio
unit's DPD feedback path. A trigger captures 4,096 wideband feedback samples
and 1,024 reference samples per band. The block extracts each band, builds a
20-element widely linear Gram system per band, solves it in FP32 by Cholesky
factorization, and streams 2 x 20 complex coefficients to the DPD actuator.
It is one flat ASAP7 block at 1.0625 GHz, about 50,000 standard cells and 12
SRAM macros, with an L-shaped outline around the actuator's notch.

![placed layout](doc/images/oeq_layout.png)

**Status: not signed off.** The RTL passes its testbench, coverage and
mutant bars, and the flow places the full design on the L floorplan within
12 ps of the 941 ps core period at the slow corner. The clock tree, routing,
GDS and the full sign-off run are in progress (`flow/backend.mk`), so every
check that needs the routed layout is still open. The open items stand in
`signoff/pending` and below.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, commit 38e94ba |
| setup WNS at SS, core_clk | 0 ps | -11.5 ps at placement, ideal clocks | runs/002, 38e94ba |
| setup WNS at SS, smp_clk and hclk | 0 ps | +300 ps and +725 ps at placement | runs/002, 38e94ba |
| setup WNS at SS, core_clk, after the first clock tree | 0 ps | -0.9 ps (estimate, not from a committed run) | backend work in progress |
| hold at SS and FF | 0 ps | +30 ps and +5.6 ps after the first clock tree (estimate, as above) | backend work in progress |
| insertion delay, core_clk / smp_clk | 350 ps | 397 / 253 ps maximum after the first clock tree (open) | backend work in progress |
| skew per domain | 80 ps | 62 ps core_clk, 47 ps smp_clk, 43 ps hclk after the first clock tree | backend work in progress |
| SLVT share of cells | 35% | 8.2% at synthesis | synthesis at 38e94ba |
| static IR drop per rail | 2.5% | not measured yet | |
| utilization of the L | 52% | 52.0% at the floorplan, 54.4% placed | runs/002 |
| standard cells, LANES = 4 | about 50,000 | 50,269 at synthesis | runs/001 |
| testbench coverage, lines and branches | 90% | passed (signoff coverage) | `make ci`, 6cbfa4c |
| mutants caught, all / control | 85% / 70% | 87% / 75% | `make ci`, 6cbfa4c |

Figures that rest on the fake SRAM macros' typical-only timing views are
estimates. The bounding box of the L is 264.870 x 176.580 um on the placement
grid, with the notch above x = 158.922 um and y = 97.200 um.

The design is one flat level, so flat timing across a hierarchy does not
apply. The locked limit `cells = 100000` is twice the planned size of about
50,000 cells; it is listed in `signoff/pending` and the planned size stands.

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
| `make signoff` | the whole flow to GDS and the hand-off views, the project's own netlist checks, then `signoff run signoff/oeq.toml` |
| `make place-report` | density map and coefficient port paths of the placement |
| `make -C tests/unit` | unit testbenches |
| `make -C tests/netlist all fails` | controller, X and scan shift checks, and their failing-input demonstrations |

The test command for CI is `make ci`.
