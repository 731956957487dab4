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

## Release 1.0

Release 1.0 is commit 8634a53. Run 020 built it from a clean clone with an
empty build folder, at eight threads, and signed off both levels with the
release bars (`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, then
`make handoff THREADS=8`):

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The views that `make handoff` built are listed in the integration notes
(doc/integration.rst, Timing views and corners), with the manifest that names
the databases and the commit. Every figure below comes from run 020 alone
(runs/020_release.rst); `runs/signoff.csv` holds the sign-off's.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +54.2 ps | +18.2 ps | yes |
| Hold slack at FF, 8 ps uncertainty | at least 0 | +11.0 ps | +4.1 ps | yes |
| Setup slack in shift, 10 ns, `scan_en` timed as data | at least 0 | +4.41 ns | +297.7 ps | yes |
| Flat timing, both netlists with each copy's parasitics, func and shift | setup and hold at least 0 | | +26.6 ps setup (SS), +4.1 ps hold (FF); `scan_en` reaches all 42,765 scan enables | yes |
| Clock insertion from the corner pin, flat | at most 595 ps | | 495.0 ps (SS) | yes |
| Clock skew over all sinks, flat | at most 100 ps | | 54.6 ps (SS) | yes |
| Clock slew at register pins, TT | at most 60 ps | 36.7 ps | 43.8 ps | yes |
| SLVT share of cells | at most 25% | 0% | 11.2% | yes |
| Partition utilization (cells, taps and macros over the core) | 53%, 50 to 56% accepted | 55.1% | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre, 11.0 and 2.0 um at the fill SRAMs; wider gaps hold 15 to 28% logic | yes |
| Die area | at most 122,150 um2 | | 122,145 um2 | yes |
| Static IR drop, each rail, from the chip's bumps | 0.6% + 2.4% = 3% | 0.46% | 1.62% VDD, 1.89% VSS | yes (sum 2.08%, 2.36%) |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route within 15% of extraction | 90% of nets over 20 um | 65.5% | 78.3% | no |
| Pre-route slack of the 200 worst endpoints against routed, worst / 90th percentile at placement, tree, global route | at most 30 ps better | +75.9 / +1.4, +37.7 / -34.1, -13.3 / -17.7 ps (one endpoint over) | +165.5 / +111.6, +219.9 / +66.6, +200.8 / +47.3 ps | no |
| Scan chains flush a pattern | every chain | 4 chains | 21 chains with the banks' | yes |
| Control outputs known after reset, four-state netlist | no X | | none unknown | yes |
| DRC and LVS | clean | clean | clean (deck on 250 of 1,248 windows) | yes |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,595 | 38,136 (own) | top over its estimate |

The die is 475.2 by 257.04 um (ratio 1.85:1), with partitions of 227.2 by
88.0 um placed 2x2 around an 81 um spine. Total power on the workload is
273.4 mW at the typical corner, 59.0 mW of it in each partition. SRAM figures
rest on typical-only timing views and are estimates. A fill reaches the cores
9 cycles after its last AXI beat.

### Open items

| Item | Figure in run 020 | Cause |
|---|---|---|
| Wire capacitance after global routing (`signoff/pending`) | 65.5% (bank) and 78.3% (top) of nets within 15%, against 90% | The layer table is fitted to the sign-off's extraction, which spreads nets of one length and layer by about 25% with their neighbours' coupling; no per-layer table follows that (runs 011 to 015, three attempts). |
| Pre-route slack (`signoff/pending`) | bank +75.9, +37.7 and -13.3 ps at one endpoint; top +165.5, +219.9 and +200.8 ps (149, 45 and 27 endpoints over) | The bank misses at one clock-gate enable whose cone the repair after global routing rebuilt. At the top the input ports' hold buffers and the slew repairs of the 400 um fill bus come after the stages that the target judges (runs 012 to 017, three attempts). Run 017 read +148.8, +182.4 and +157.8 ps; since the fill SRAM clocks moved (run 019), more of their read paths stand among the 200 worst. |
| Thin hold margin at the top | +4.1 ps at FF | Hold repair pads to its own target; the worst path is the read data slice into `u_fill0`, whose SRAM has a 50 ps hold and a typical-only view. |
| Sampled deck at the top | 250 of 1,248 windows | The sign-off's deck samples a die of this size; `--seed` draws others. |
| SRAM checks without derate | 50 ps setup and hold | The constraints derate SRAM delays by 10%, not their checks (Design review, Closure review, F5). |

## State

Closed: both levels are routed to GDS and signed off in modes `func` and
`shift` at the SS, TT and FF corners, with the release bars, from one clean
clone of the release commit. The east end of the spine is laid out from its
data flow, and no plain channel is wider than 12 um. `scan_en` is timed as
data in `shift` at both levels and held low in `func`. The layer RC table is
fitted to the sign-off's extraction (`make layer-rc-fit`), and each stage
reports its slack against its own margin, with clock estimates before the
tree (Specification, Stage margins). The fill SRAMs are clocked up to 50 ps
ahead of the read data slice that writes them, which took the top from
+4.1 to +18.2 ps of setup and from +2.5 to +4.1 ps of hold and removed 1,761
hold buffers (run 019). `make handoff` builds every view for the chip from a
clean checkout (doc/integration.rst), and the flow is described as a
hand-off in doc/flow.rst.

Open: the two correlation targets above stand in `signoff/pending` after
three attempts each. The top's hold margin (+4.1 ps) is the hold repair's own
target, on a path into an SRAM whose timing view is typical only, and the
SRAMs' setup and hold checks carry no derate. The sign-off's deck checks 250
of the top's 1,248 windows.

The RTL is frozen. The testbench passes all 12 runs, reaches 100% of the
lines at both levels and 100% and 99.6% of the branches at the bank and the
top, and catches every mutant of both draws at both levels but one of the
bank's, which is proved equivalent. Until commit 4d24b27 one bank mutant
survived (an entry's draw slot lost when another request merges into it),
which the README did not say; `test=pins` now catches it. CI runs these checks, the bank flow through
global placement with its layout check, the equivalence of the placed bank
netlist with its RTL, the early constraint checks and the own checks' broken
cases, in 17 minutes on a clean clone of the release commit, run beside the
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
