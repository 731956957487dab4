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

The table gives each target of the specification against the measured
figure. Bank figures come from the whole sign-off run of `l15_bank` on commit
ac57aa1, which ended SIGNOFF PASS (run 003, recorded in
`runs/signoff.csv`). Top figures come from the sign-off's timing and layout
groups on the routed top, built with the flow of runs 004 and 005 as
committed in 7a1da02; that is not a whole run. Bench figures
come from both.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +57.0 ps | -56.4 ps (68 endpoints) | bank only |
| Hold slack at FF, 8 ps uncertainty | at least 0 | +9.1 ps | -3.3 ps (17 endpoints) | bank only |
| Clock insertion from the corner pin | at most 595 ps | 196 ps in the partition | 454 ps to the top's own sinks | flat figure not measured |
| Clock skew over all sinks | at most 100 ps | 19.9 ps | 27.0 ps, top's own sinks | flat figure not measured |
| Clock slew at register pins, TT | at most 60 ps | 33.2 ps | 87.7 ps | bank only |
| SLVT share of cells | at most 25% | 0% | 13.9% at placement | yes at placement |
| Partition utilization (cells and macros over the partition) | 53% | 52.9% (227.2 x 88.0 um) | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre, 17.1 um beside the fill SRAMs | no |
| Static IR drop, each rail | 0.6% + 2.4% = 3% | 0.46% | 0.79%, fed over every top strap, not from bumps | bank only |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route against extraction | 90% of nets within 15% | not measured | not measured | open |
| Pre-route slack of the 200 worst endpoints against routed | at most 30 ps better | not measured | not measured | open |
| DRC and LVS | clean | clean | not run | bank only |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,358 | 36,535 (own) | top over its estimate |

After the clock and repair fixes of run 006 the top reads -39.3 ps of setup
and -11.6 ps of hold on the same `axi_rdata` ends, which need a register
between the pins and the fill SRAMs. The die is 475.2 by 257.0 um (122,145 um2, 1.85:1), with partitions of 227.2
by 88.0 um (20,001 um2) placed 2x2 around an 81 um spine. Total power on the
workload is 59.1 mW a partition and 35.7 mW for the top's own logic, at the
typical corner. SRAM figures rest on typical-only timing views and are
estimates.

## State

The bank partition `l15_bank` is signed off: its whole sign-off run, in modes
`func` and `shift` at the SS, TT and FF corners, ended SIGNOFF PASS. The top
`l15` is routed to GDS but not signed off. Its open items stand in
`signoff/pending` with their figures: setup and hold misses on the paths from
`axi_rdata` into the fill SRAMs, clock slew at the fill buffer's beat
register, four slew misses, and the 17 um channels beside the fill SRAMs that
the taller spine left. The project's own checks that need both levels (flat
timing, flat insertion and skew, the IR sum, wire capacitance and pre-route
slack correlation, and the scan shift and SLVT share of the top's final
netlist) have not yet run on the final top and are listed as pending. The
spine grew from the planned 52 um to 81 um, so that global routing of the top
had no overflow (run 005); this changes the die ratio from the planned near
2:1 to 1.85:1.

The RTL is ready to freeze. The testbench passes all 12 runs, reaches 100% of
the lines at both levels and 100% and 99.6% of the branches at the bank and
the top, and catches
every mutant of both draws at both levels. CI runs these checks, the bank
flow through global placement with its layout check, the equivalence of the
placed bank netlist with its RTL, and the early constraint checks, in about
18 minutes on this machine. The protocol models pass (`make model`).
`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off and the project's own checks; its last complete run is the bank's.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): the sign-off's function checks at both levels, the bank through global placement with its layout check, the equivalence of that netlist, and the early constraint checks of both levels |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (outside CI) |
| `make bank`, `make top-placed` | the bank, and both levels, through placement |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's own checks |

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
