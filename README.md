# Sawatch-RNF

Sawatch-RNF is the coherent request-node engine between one four-core cluster
and the mesh of a 128-core server processor. It takes the cluster's line
requests, tracks up to 512 of them in eight tracker slices, issues them as
AMBA CHI requests, retries them when a home node asks, collects the read data
that memory returns straight to it and hands whole lines back to the cluster.
Snoops are resolved against the requests in flight in one cycle. The design
is ASAP7 at 900 MHz: a top `sawatch_rnf` with eight copies of the hardened
slice `rnf_slice` (64 entries and eight register-file macros each).

![the routed top level with its eight slices](doc/images/sawatch_rnf.png)

The routed slice is in [doc/images/rnf_slice.png](doc/images/rnf_slice.png).

**The slice `rnf_slice` is signed off (SIGNOFF PASS, 27 checks passed, the rest N/A). The top and so the design as a whole are not.** See the status below.

## Targets and results

Figures come from the runs named in the last column (runs table in
[runs/runs.csv](runs/runs.csv), records in `runs/`). Figures that rest on the
register files are estimates, because those macros have a typical timing view
only. RTL freeze: commit 20a8ab3.

| target | limit | slice `rnf_slice` | top `sawatch_rnf` | from |
|---|---|---|---|---|
| request latency, cluster to TXREQ flit | at most 7 cycles | | 6 cycles | bench, `test=latency`, d06e4ac |
| read stream at a 1,024-cycle round trip | at least 990 beats/kcycle | | 993 (round trip 1,025) | bench, `test=workload`, d06e4ac |
| half reads, half writes, one request a cycle | at least 990 requests/kcycle | | 1,000 | bench, `test=mixed`, d06e4ac |
| random-address read stream | reported (known limit) | | 801 beats/kcycle | bench, `test=random`, d06e4ac |
| snoop against pending requests | one cycle | one-cycle decision over 64 entries | | `rnf_snoop`, `test=snoop` |
| setup at SS, 1111 ps, 5% OCV, 33 ps | slack at least 0 | +115.0 ps (routed, func, flow's figure) | -74.6 ps placed, all on scan ports | run 009; run 010 |
| hold, 8 ps uncertainty | slack at least 0 | +9.5 ps (routed, func, flow's figure) | not routed | run 009 |
| hold at SS in shift mode (100 MHz) | slack at least 0 | +34.4 ps | not routed | run 009 |
| clock insertion at any flop | at most 595 ps | 206 to 228 ps behind the slice pin | latest register 505 ps at placement (estimate) | run 008; run 007 |
| skew over all flops of the hierarchy | at most 100 ps | 22 ps inside the slice | 51 ps at placement (estimate) | run 008; run 007 |
| utilization of the partition (routed) | 54% | 54.45% | | run 009 |
| channels between slices | at most 12 um | | 5.4 um (columns), 11.88 um (rows) | run 007 |
| SLVT share of instances | at most 25% | 0% | 0% | layout targets check |
| layers | slice M1-M6, top M1-M7, power M8-M9 | M1-M6 | M1-M7 signals, M8-M9 mesh (routing open) | run 009 |
| static IR drop | 1% slice, 2% top (3% in all) | 0.89% VDD | not run | run 009 |
| cells (first synthesis) | 26,000 slice, 16,000 top (estimates) | 28,610 | 38,270 (queues and line stages kept) | run 003; run 010 |
| mutants caught | 26 of 30, 14 of 20 | | 26 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% lines and branches | | 99.91% lines, 99.77% branches | sign-off coverage |


## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the plan, the slice ports, the
  design review and the integration notes are written. The two protocol
  models pass (`make model`), and their five counterexamples are replayed by
  the bench.
- The RTL of both levels is complete at full size and frozen at 20a8ab3. All
  64 register files are the listed 32x46 and 128x64 macros; the withdrawn
  64x64 macro is dropped from the kit's list by script, and a check fails the
  build if its name appears in a list, netlist or DEF.
- The bench passes all twelve runs on the RTL, with the latency, read-stream
  and mixed goals met. Mutation and coverage checks pass at both levels.
- The slice is routed to a filled GDS with its views for the top, and its
  whole sign-off run (`signoff run signoff/rnf_slice.toml -j 8 --record`, on
  the frozen RTL, figures in runs/signoff.csv and run 009) ends in SIGNOFF
  PASS: setup +115.0 ps and hold +9.5 ps at the worst corners, 54.44%
  utilization, 0.89% static drop, no router violations.
- The landing check (`make test`) passes from a clean checkout in about 30
  minutes here.

Open:

- The top is placed, has its two clock trunks and is being routed. Its whole
  sign-off run, and so the levels check, has not passed yet. Every check that
  fails stands in [signoff/pending](signoff/pending) with its figure.
- The project's own flat checks (flat timing, insertion and skew over the
  whole hierarchy, layout targets of the top) need the routed top and fail
  until then.
- The random-address read stream gives about 800 beats per 1,000 cycles,
  because one full slice holds up the in-order ingress. This is a known limit
  of the plan, measured and reported, not a target.
- Cell counts are above the plan's estimates (slice 28,610 against 26,000,
  top 38,270 against 16,000). The top's staging queues and credit pool were not
  in its estimate; both are within the size check's bound.


## Building and testing

| command | what it does | time here |
|---|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutation checks on both levels, the slice through placement with its checks, equivalence of the placed slice, early sign-off of both levels, and the bad-input tests of the project's own checks | about 30 min (27 min at 77ff1f9) |
| `make model` | the two protocol models (Debian's `rumur`) and two broken variants that must fail, outside CI | about 2 min |
| `make slice` | the slice from RTL to GDS and its views for the top | about 4 min on 8 threads (run 009) |
| `make top` | the top from RTL to GDS | not yet timed end to end |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the project's own checks | the slice's sign-off run alone takes about 40 min; the whole target has not been run end to end |
| `make own-checks` | the project's own checks: flat timing, clock insertion and skew, layout targets, scan shift, four-state reset | |

Results go to `build/`, which is best made a link to a folder under
`/var/cache` by hand. Every stage is redone when the content of its inputs
changes.

The tools needed are the machine's sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and
Debian's `rumur`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two register-file macros |
| `tb/` | the testbench, its reference model, and the scan and reset simulations (`tb/own/`) |
| `protocol/` | the Murphi models of the protocol and of the slice pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one script per layout stage, for the slice and the top (`flow/top/`) |
| `scripts/` | the project's own checks and build helpers |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`interface.rst`), the plan, the slice ports, the design review and the integration notes |
| `runs/` | the runs table and the records of the runs that decided something |
| `tests/cases/` | test inputs that the project wrote |
