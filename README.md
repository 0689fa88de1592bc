# Huaraz-SCH

Huaraz-SCH is the request scheduler of one instance of the pooled-memory controller in a CXL memory expander. It takes
CXL.mem request headers from the host on `hclk` (1 GHz), sorts them into a host queue and a kernel queue for each of
two DDR5-7200 channels on `mclk` (900 MHz), and grants one request per channel per cycle, row hits first and then the
oldest. A kernel engine walks scan and filter descriptors and writes filter results back through staging SRAMs, and a
QoS throttle limits kernel grants from the measured host read latency. It is one flat block in ASAP7 with 17 SRAM
macros and five regionally gated `mclk` domains.

<img src="doc/layout.png" alt="Placed layout of huaraz_sch" width="240">

The picture is the placed block of run R02 (`make picture`): staging SRAMs north-east under the engine pins, the
descriptor SRAM north-west, the channel queues' register files and open-row SRAMs on the east, the timestamp tables in
the middle and the FIFOs on the west edge.

**Status: not signed off.** The design is through placement. Clock tree, routing and the full sign-off run are open,
and the items that fail stand in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | bench run workload, commit e4d088e |
| mclk setup at SS, functional mode | met | -8.6 ps (placement estimate) | R02, commit 89f78a3 |
| hclk setup at SS, functional mode | met | +212 ps (placement estimate) | R02 |
| Scan shift mode at SS | met | met (placement estimate) | R02 |
| Placed cells | about 50,000, at most 100,000 | 83,674 | R02 |
| Utilization at floorplan | 54% | 53.8% | R02 |
| Scan chain length | at most 400 | 311 (48 chains) | R02 |
| Insertion delay, skew per domain | at most 350 ps, 80 ps | not yet measured | |
| Regional gate arrival | 130 to 170 ps | not yet measured | |
| mclk flops behind a regional gate | at least 90% | not yet measured | |
| Idle power / full load (standard cells) | at most 15% | not yet measured | |
| SLVT share of cells | at most 35% | 1.6% (synthesis) | R02 |
| Static IR drop per rail | at most 2% | not yet measured | |
| Mutants caught | 85% all, 70% control | 73% all (22 of 30) | CI, commit 14d279a |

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
| `make picture` | the layout picture |

The design has one level, so there is no flat-timing script. The specification is in [doc/](doc/index.rst), the run
records in [runs/](runs/index.rst).
