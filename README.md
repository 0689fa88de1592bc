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

**Status: not signed off.** The block has been routed to GDS and through a full sign-off run (R03): 22 checks
pass, among them setup and hold in both modes at SS and FF, equivalence, gate simulation, coverage, crossings,
routing, DRC and LVS. Port buffers, slew after hold repair, one leaf clock slew and the scan-out buffer names (which
kept power and IR drop from being measured) are open and stand in `signoff/pending`. The RTL is frozen at commit
a2f0137.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (grants per channel per mclk cycle) | at least 1.0 | 1.0 | bench run workload, R03 |
| Setup, both modes, SS (sign-off) | met | +20.3 ps | R03, commit 8e1e93c |
| Hold, both modes, SS and FF (sign-off) | met | +1.7 ps | R03 |
| Placed cells | about 50,000, at most 100,000 | 93,061 routed (83,674 placed) | R03, R02 |
| Utilization at floorplan | 54% | 54.05% | R03 |
| Scan chain length | at most 400 | 312 (48 chains) | R03 |
| mclk insertion delay, skew | at most 350 ps, 80 ps | 322.6 ps, 39.1 ps | R03, `make check-clocks` |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 88.2 ps, 14.1 ps | R03 |
| Regional gate arrival | 130 to 170 ps | 139.3 to 142.8 ps | R03 |
| Port registers around their clock's mean | within 25 ps | 20.6 ps (mclk) | R03 |
| mclk flops behind a regional gate | at least 90% | 90.9% | R03 |
| Idle power / full load (standard cells) | at most 15% | 9.6% | R03 layout, `make check-power` |
| SLVT share of cells | at most 35% | 4.7% | R03, `make check-targets` |
| Static IR drop per rail | at most 2% | not measured (see pending) | R03 |
| Mutants caught | 85% all, 70% control | 96.7% (29 of 30), 90% (18 of 20) | CI, commit ac4267c |
| Lines and branches covered | 90% | passed | R03 |

The picture above is still the placed block of R02.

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
| `make signoff` | the flow to GDS, the hand-off views in `build/handoff`, the full sign-off and the project's own checks (outside CI, about an hour) |
| `make picture` | the layout picture |

The design has one level, so there is no flat-timing script. The specification is in [doc/](doc/index.rst), the run
records in [runs/](runs/index.rst).
