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

## Release 1.1

Release 1.1 is commit ebc602a. Run 024 built it from a clean clone with an
empty build folder, at eight threads, and signed off both levels with the
release bars (`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, then
`make handoff THREADS=8`):

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make signoff` then ends in error, because two of the project's own checks
fail (`wire_cap` and `preroute_slack`, listed under Open items). The project
defines the block as signed off only when `make signoff` passes, so neither
release is signed off by that definition while those two stand. Release 1.0
(commit 8634a53, run 020) ended in the same error after SIGNOFF PASS at both
levels, which its README did not say.

Release 1.1 changes the flow and the constraints alone; the RTL and the
testbench are those of release 1.0. The table below compares the two release
runs (runs/020_release.rst, runs/024_release.rst); the hold buffers are
counted by `make hold-census`.

| Figure | Release 1.0 (run 020) | Release 1.1 (run 024) | Target of 1.1 |
|---|---|---|---|
| Top hold buffers | 14,651 | 848 | at most 4,900 |
| Bank hold buffers | 3,253 | 824 | at most 1,600 |
| SLVT cells among the hold buffers | 2,180 (top) | 0 | none |
| Top cell area, workload power at TT | 10,376.5 um2, 273.4 mW | 9,104.9 um2, 271.7 mW | both lower |
| Bank cell area, workload power at TT | 4,595.1 um2, 59.0 mW | 4,395.5 um2, 59.0 mW (58.979 against 58.984) | neither higher |
| Top hold at FF | +4.1 ps, SRAM checks not derated | +4.1 ps, SRAM checks derated | at least 0 with the derate |
| Top setup at SS | +18.2 ps | +47.1 ps | at least 0 |
| Bank setup at SS, hold at FF | +54.2 ps, +11.0 ps | +41.3 ps, +2.7 ps | at least 0 |
| Top placed cells | 64,060 | 48,099 | |

The hold buffers fell for four causes that the census found: the repairs
now use the kit's hold buffer list alone and pad only the ends that miss
their margin, the tree stage no longer times the registers behind clock
gates as ideal clocks, and the scan chains are ordered again along the clock
tree. The layout flow and the design review (doc/flow.rst,
doc/design_review.rst, Hold buffer review) give the details. Every figure
below comes from run 024; `runs/signoff.csv` holds the sign-off's, recorded
by run 023, which run 024 matched figure for figure.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +41.3 ps | +47.1 ps | yes |
| Hold slack at FF, 8 ps uncertainty, SRAM checks derated 10% | at least 0 | +2.7 ps | +4.1 ps | yes |
| Setup slack in shift, 10 ns, `scan_en` timed as data | at least 0 | +4.69 ns | +531.9 ps | yes |
| Flat timing, both netlists with each copy's parasitics, func and shift | setup and hold at least 0 | | +41.2 ps setup (SS), +3.3 ps hold (FF); `scan_en` reaches all 42,765 scan enables | yes |
| Clock insertion from the corner pin, flat | at most 595 ps | | 481.3 ps (SS) | yes |
| Clock skew over all sinks, flat | at most 100 ps | | 47.6 ps (SS) | yes |
| Port register skew about the mean, SS | at most 45.45 ps | 12.3 ps | 25.6 ps | yes |
| Clock slew at register pins, TT | at most 60 ps | 35.3 ps | 42.4 ps | yes |
| SLVT share of cells | at most 25% | 0% | 8.6% | yes |
| Partition utilization (cells, taps and macros over the core) | 53%, 50 to 56% accepted | 54.1% | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre, 11.0 and 2.0 um at the fill SRAMs; wider gaps hold 15 to 25% logic | yes |
| Die area | at most 122,150 um2 | | 122,145 um2 | yes |
| Static IR drop, each rail, from the chip's bumps | 0.6% + 2.4% = 3% | 0.46% | 1.62% VDD, 1.89% VSS | yes (sum 2.08%, 2.35%) |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route within 15% of extraction | 90% of nets over 20 um | 67.2% | 77.2% | no |
| Pre-route slack of the 200 worst endpoints against routed, worst / 90th percentile at placement, tree, global route | at most 30 ps better | +79.9 / +27.4, +10.9 / +5.7, -14.7 / -19.0 ps (7 endpoints over at placement) | +133.0 / +70.3, +146.6 / +96.5, +139.1 / +74.2 ps | no |
| Scan chains flush a pattern | every chain | 4 chains | 21 chains with the banks' | yes |
| Control outputs known after reset, four-state netlist | no X | | none unknown | yes |
| DRC and LVS | clean | clean (deck on 42 of 207 windows) | clean (deck on 250 of 1,248 windows) | yes |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,349 | 36,767 (own) | top over its estimate |

The die is 475.2 by 257.04 um (ratio 1.85:1), with partitions of 227.2 by
88.0 um placed 2x2 around an 81 um spine. Total power on the workload is
271.7 mW at the typical corner, 59.0 mW of it in each partition. SRAM figures
rest on typical-only timing views and are estimates. A fill reaches the cores
9 cycles after its last AXI beat.

### Open items

| Item | Figure in run 024 | Cause |
|---|---|---|
| Wire capacitance after global routing (`signoff/pending`) | 67.2% (bank) and 77.2% (top) of nets within 15%, against 90% | The layer table is fitted to the sign-off's extraction, which spreads nets of one length and layer by about 25% with their neighbours' coupling; no per-layer table follows that (runs 011 to 015, three attempts). The check no longer pairs nets that a routed repair split (112 at the top), which had made the five worst pairs of release 1.0. |
| Pre-route slack (`signoff/pending`) | bank +79.9 ps at placement (7 endpoints over); top +133.0, +146.6 and +139.1 ps (81, 52 and 53 endpoints over) | At the top the fill bus from the fill SRAMs to the spine fill registers: the estimates read its dense wires in the spine at a fraction of their extracted delay (35 of the 200 worst endpoints, +80.6 ps on average at global route). The hold buffers, the cause that release 1.0's records gave, are gone. A fourth attempt, slew repair at placement to half the limit, took the top from +165.5, +219.9 and +200.8 ps. In the bank the SRAM and register inputs read 18 ps better at placement on average. |
| Hold buffers on input ports | 564 at the top (377 on the AXI R channel), 383 in the bank (343 on `fill_data`) | An input's minimum delay counts from the reference register's early clock and the capture from the port register's late clock, with no common path credited; three ways of clocking those registers earlier were tried and not kept (runs/021_hold_buffers.rst). |
| Thin hold margins | top +4.1 ps, bank +2.7 ps at FF | Hold repair pads to its own margin and no further. |
| Sampled design rule deck | 250 of the top's 1,248 windows, 42 of the bank's 207 | The sign-off's deck samples the windows of a die; `--seed` draws others. |

## Release 1.0

Release 1.0 is commit 8634a53, built and signed off by run 020 with the same
commands (runs/020_release.rst). It stays buildable from its commit.

## State

Closed: both levels are routed to GDS and signed off by `signoff` in modes
`func` and `shift` at the SS, TT and FF corners, with the release bars, from
one clean clone of the release commit, with the SRAMs' setup and hold checks
derated. The hold buffers are repaired at their causes and counted by class
and stage. The east end of the spine is laid out from its data flow, and no
plain channel is wider than 12 um. `scan_en` is timed as data in `shift` at
both levels and held low in `func`. The layer RC table is fitted to the
sign-off's extraction (`make layer-rc-fit`), and each stage reports its slack
against its own margin, with clock estimates before the tree (Specification,
Stage margins). `make handoff` builds every view for the chip from a clean
checkout (doc/integration.rst), and the flow is described as a hand-off in
doc/flow.rst.

Open: the two correlation targets above stand in `signoff/pending`, so
`make signoff` ends in error and the block is not signed off by the
project's own definition. The input ports keep hold buffers, and the hold
margins at FF are the repair's own. The sign-off's deck checks a sample of
the windows of each level.

The RTL and the testbench are frozen at release 1.0; the testbench is
locked. It passes all 12 runs, reaches 100% of the lines at both levels and
100% and 99.6% of the branches at the bank and the top, and catches every
mutant of both draws at both levels but one of the bank's, which is proved
equivalent. CI runs these checks, the bank flow through global placement
with its layout check, the equivalence of the placed bank netlist with its
RTL, the early constraint checks and the own checks' broken cases, in
16.7 minutes on a clean clone of the release commit, run beside the
release run. The protocol models (`make model`, outside CI) were not run
again for this release.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): the sign-off's function checks at both levels, the bank through global placement with its layout check, the equivalence of that netlist, and the early constraint checks of both levels |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (outside CI) |
| `make bank`, `make top-placed` | the bank, and both levels, through placement |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest |
| `make hold-census` | the hold buffers of both routed levels by class, interface and stage, with their slack before repair |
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
