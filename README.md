# Huaraz-SCH

Huaraz-SCH is the request scheduler of one instance of the pooled-memory controller in a CXL memory expander. It takes
CXL.mem request headers from the host on `hclk` (1 GHz), sorts them into a host queue and a kernel queue for each of
two DDR5-7200 channels on `mclk` (900 MHz), and grants one request per channel per cycle, row hits first and then the
oldest. A kernel engine walks scan and filter descriptors and writes filter results back through staging SRAMs, and a
QoS throttle limits kernel grants from the measured host read latency. It is one flat block in ASAP7 with 17 SRAM
macros and five regionally gated `mclk` domains.

<img src="doc/layout.png" alt="Routed layout of huaraz_sch" width="240">

The picture is the routed block of run R06 (`make doc-picture`): staging SRAMs north-east under the engine pins, the
descriptor SRAM north-west, the channel queues' register files and open-row SRAMs on the east, the timestamp tables in
the middle and the FIFOs on the west edge.

**Status: signed off.** `make signoff` from a clean clone of commit 98843a8 (run R06) ended in SIGNOFF PASS: all 27
checks that apply passed in both modes at every corner, with extracted parasitics, and the project's own checks
passed too. Only SIGNOFF PASS counts as signed off. The RTL is frozen at commit a2f0137; `signoff/pending` is empty.

## Targets

Figures from run R06 unless named. The sign-off command measures the rows marked "sign-off"; the project's own
checks measure the rest.

| Target | Specification | Measured | Measured by |
|---|---|---|---|
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | sign-off, bench run workload |
| Setup, both modes, SS | met | +38.8 ps | sign-off |
| Hold, both modes, SS and FF | met | +4.2 ps (FF) | sign-off |
| Static IR drop per rail, 2.5 mW in each SRAM | at most 2% | VDD 1.38%, VSS 1.61% | sign-off |
| DRC, LVS, router violations | none | none | sign-off |
| Cells | about 50,000, at most 100,000 | 90,454 routed standard cells (76,865 synthesized) | sign-off, synthesis |
| Utilization at floorplan | 54% | 54.05% (60.7% routed) | `make check-floorplan`, sign-off |
| Scan chain length | at most 400 | 312 (48 chains) | `make check-targets` |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 316.0 ps, 27.3 ps | `make check-clocks` |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 89.9 ps, 13.7 ps | `make check-clocks` |
| Regional gate arrival | 130 to 170 ps | 143.1 to 146.6 ps | `make check-clocks` |
| Port registers around their clock's mean | within 25 ps | 11.9 ps (mclk), 11.1 ps (hclk) | `make check-clocks`; sign-off 18.1 ps |
| mclk flops behind a regional gate | at least 90% | 90.9% | `make check-clocks` |
| Idle power / full load (standard cells) | at most 15% | 9.55% | `make check-power` |
| SLVT share of cells | at most 35% | 5.0% | `make check-targets` |
| Mutants caught | 85% all, 70% control | 96.7% (29 of 30), 90% (18 of 20) | sign-off |
| Lines and branches covered | 90% | 99.5%, 98.7% | sign-off |

The bench cannot reach a few behaviours at the ports (timestamp wrap, counter saturation, exact throttle edges,
egress round-robin fairness), and three mutants are invisible there; [doc/](doc/index.rst) lists them. The block is
above the planned 50,000 cells at the smallest accepted queue depth; the specification's section Measured against the
estimates says why.

## Using it

The tools the project needs are installed on the build machine: the `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys,
Verilator and KLayout, and `rumur` for the protocol models. `build/` holds every result; it may be a link to a
larger disk.

| Command | What it does |
|---|---|
| `make ci` | the landing check, as CI runs it: bench and mutants through `signoff`, the flow through placement, the placed-design and floorplan checks, equivalence of the placed netlist, and the early sign-off |
| `make` | synthesis and the layout flow through placement |
| `make bench` | every bench run in the simulator |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the flow to GDS, the hand-off views in `build/handoff`, the full sign-off and the project's own checks (outside CI, about 50 minutes); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make equivalence` | the equivalence proof of a netlist (`EQ_NETLIST=build/layout/final.v` for the routed one) against the RTL |
| `make picture`, `make doc-picture` | the placed layout picture; the routed one, reduced for this page |

The design has one level, so there is no flat-timing script. The specification is in [doc/](doc/index.rst), the run
records in [runs/](runs/index.rst).
