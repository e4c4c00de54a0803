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
mutant bars. The first routed layout (runs/003) was built from an earlier
placement of the RTL at commit b00a547 and meets setup and hold in the
functional mode at every corner, but the full sign-off run on it fails on
shift-mode hold, slew, IR drop, a cut VSS rail in the bottom row, two
unstitched scan inputs, the unlisted crossings and, because the layout is
older than the RTL, equivalence. Each miss stands in `signoff/pending` with
its figure. RTL freeze is not declared yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| update cycles, capture complete to last beat | 160,000 | 137,351 | bench `workload`, commit 38e94ba |
| setup WNS at SS, func, core_clk | 0 ps | -11.5 ps placed (38e94ba); +11.3 ps routed (b00a547 layout) | runs/002, runs/003 |
| setup at SS, func, smp_clk and hclk | 0 ps | +280 ps and +646 ps routed | runs/003 |
| hold, func, SS and FF | 0 ps | +29.1 ps and +1.7 ps routed; sign-off slack passes func at SS, TT, FF | runs/003 |
| setup and hold, shift and capture | 0 ps | hold -128 ps (shift, 183 endpoints), setup -72 ps (core_rst_n path) | runs/003 |
| insertion delay, core_clk / smp_clk | 350 ps | 408.2 / 253.2 ps maximum | runs/003, `make check-targets` |
| skew per domain | 80 ps | core_clk 78.7 ps (SS), 82.9 ps (FF); smp_clk 47.7; hclk 46.9 | runs/003 |
| SLVT share of cells | 35% | 6.3% | runs/003 |
| static IR drop per rail | 2.5% | VDD 3.53%; VSS not computed (cut rail) | runs/003 |
| utilization of the L | 52% at the floorplan | 52.0% floorplan, 57.9% routed | runs/002, runs/003 |
| standard cells, LANES = 4 | about 50,000 | 50,269 at synthesis | runs/001 |
| testbench coverage, lines and branches | 90% | passed | `make ci`, 0cb0b1d |
| mutants caught, all / control | 85% / 70% | 87% / 75% | `make ci`, 0cb0b1d |
| routing markers, LVS | none | 0 markers; lvs passes | runs/003 |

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
