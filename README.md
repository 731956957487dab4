# boxelder-l15

boxelder-l15 is the uniform-buffer L1.5 cache of a GPU shader cluster. It
takes 16-byte reads from 8 shader cores, looks them up in 4 line-interleaved
banks of 16 KB, and fetches misses as 64-byte lines from L2 over an AXI4 read
master. A hit returns in 6 core cycles, a fill reaches every waiting core in
the same cycle, and lines that an active draw uses are pinned against
replacement. It is hardened on ASAP7 at 1.1 GHz as a bank partition
(`l15_bank`, placed 4 times) and a top (`l15`), with 34 SRAM macros.

![Top level after routing: four partitions around the spine, fill SRAMs at the east end](doc/images/l15_routed.png)

The routed bank partition is in [doc/images/l15_bank_routed.png](doc/images/l15_bank_routed.png), generated with the top's picture by `make pictures`.

## Targets and results

Both levels are signed off by run 017. `make signoff THREADS=8` from a clean
clone of commit b93b032 built both levels to GDS and gave SIGNOFF PASS for
`l15_bank`. The top's sign-off then failed on crossings that its
configuration did not list in shift, which commit 9f238f6 added (no layout
stage reads it); on the same build the top gave SIGNOFF PASS at 9f238f6, and
`make own-checks` ran on that output. The figures below come from that run
alone and stand in `runs/signoff.csv`.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +54.2 ps | +4.1 ps | yes |
| Hold slack at FF, 8 ps uncertainty | at least 0 | +11.0 ps | +2.5 ps | yes |
| Setup slack in shift, 10 ns, `scan_en` timed as data | at least 0 | +4.41 ns | +362.0 ps | yes |
| Flat timing, both netlists with each copy's parasitics, func and shift | setup and hold at least 0 | | +13.0 ps setup (SS), +2.5 ps hold (FF); `scan_en` reaches all 42,765 scan enables | yes |
| Clock insertion from the corner pin, flat | at most 595 ps | | 477.9 ps (SS) | yes |
| Clock skew over all sinks, flat | at most 100 ps | | 43.4 ps (SS) | yes |
| Clock slew at register pins, TT | at most 60 ps | 36.7 ps | 41.3 ps | yes |
| SLVT share of cells | at most 25% | 0% | 22.1% | yes |
| Partition utilization (cells, taps and macros over the core) | 53%, 50 to 56% accepted | 55.1% | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre, 11.0 and 2.0 um at the fill SRAMs; wider gaps hold 16 to 28% logic | yes |
| Die area | at most 122,150 um2 | | 122,145 um2 | yes |
| Static IR drop, each rail, from the chip's bumps | 0.6% + 2.4% = 3% | 0.46% | 1.62% VDD, 1.89% VSS | yes (sum 2.08%, 2.36%) |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route against extraction | 90% of nets within 15% | 65.5% | 76.9% | no |
| Pre-route slack of the 200 worst endpoints against routed, worst at placement / tree / global route | at most 30 ps better | +75.9 / +37.7 / -13.3 ps (one endpoint over) | +148.8 / +182.4 / +157.8 ps | no |
| Scan chains flush a pattern | every chain | 4 chains | 21 chains with the banks' | yes |
| Control outputs known after reset, four-state netlist | no X | | none unknown | yes |
| DRC and LVS | clean | clean | clean (deck on 250 of 1,248 windows) | yes |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,595 | 38,136 (own) | top over its estimate |

The die is 475.2 by 257.04 um (ratio 1.85:1), with partitions of 227.2 by
88.0 um placed 2x2 around an 81 um spine. Total power on the workload is
275 mW at the typical corner, 59.0 mW of it in each partition. SRAM figures
rest on typical-only timing views and are estimates. A fill reaches the cores
9 cycles after its last AXI beat.

## State

Both levels are routed to GDS and signed off in modes `func` and `shift` at
the SS, TT and FF corners. The east end of the spine was laid out again from
its data flow, and no plain channel is wider than 12 um. `scan_en` is timed as
data in `shift` at both levels and held low in `func`. The layer RC table is
fitted to the sign-off's extraction (`make layer-rc-fit`), and each stage
reports its slack against its own margin, with clock estimates before the
tree (Specification, Stage margins).

Two targets are missed after three attempts each and stand in
`signoff/pending`. Wire capacitance after global routing is within 15% for
65.5% and 76.9% of nets: the extraction spreads nets of one length and layer
by about 25% with their neighbours' coupling, which no per-layer table
follows (runs 011 to 015). Pre-route slack is within 30 ps at every stage of
the bank but for one clock-gate enable; at the top the hold buffers of the
input ports and the slew repairs of the 400 um fill bus after global routing
are seen by no earlier stage (runs 012 to 017).

The top's slack margins are thin (+4.1 ps setup, +2.5 ps hold). The sign-off's
deck checks a sample of the top's windows. The review of the new east end
found its channel between the fill SRAMs 77% full with hold buffers, whose
fix (one clock leaf for the slice and both SRAMs) is not made, and the
SRAMs' setup and hold checks carry no derate (Design review, Closure review).
The release run with `signoff run --release` and `make handoff` at a release
commit has not been made.

The RTL is frozen. The testbench passes all 12 runs, reaches 100% of the
lines at both levels and 100% and 99.6% of the branches at the bank and the
top, and catches every mutant of both draws at both levels. CI runs these
checks, the bank flow through global placement with its layout check, the
equivalence of the placed bank netlist with its RTL, the early constraint
checks and the own checks' broken cases, in 12 minutes on a clean clone of
commit 9f238f6. The protocol models pass (`make model`).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): the sign-off's function checks at both levels, the bank through global placement with its layout check, the equivalence of that netlist, and the early constraint checks of both levels |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (outside CI) |
| `make bank`, `make top-placed` | the bank, and both levels, through placement |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest |
| `make layer-rc-fit RC_SOURCE=RUN` | the layer RC table, fitted to the sign-off's extraction of both routed levels |

The sign-off command `signoff` is a tool that the project needs, with
Verilator, OpenROAD, OpenSTA, KLayout and Rumur. The synthesis, placement and
routing, simulation and equivalence tools, their versions and the step that
each runs are listed in [tools/README.rst](tools/README.rst). The flow
reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`. `build/` holds
every generated file and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/`, `model/` | testbench, reference model, SRAM models, protocol models |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | kit set-up, one script a stage, per-level settings, layout check |
| `checks/` | the project's own checks of the targets that the sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the installed tools |
