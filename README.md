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

**Both levels pass sign-off.** The recorded whole runs of the slice and of the
top end in SIGNOFF PASS (run 012; the top's levels check reads the slice's
passing run), and the project's own checks pass on both levels' sign-off
netlists and parasitics. Open items are listed below: the size limits as
locked, separate data and response (not taken by the engine), and a
`make signoff` timed in one run from a clean checkout.

## Targets and results

Figures come from the runs named in the last column (runs table in
[runs/runs.csv](runs/runs.csv), records in `runs/`, sign-off figures in
[runs/signoff.csv](runs/signoff.csv)). The sign-off figures are those of the
recorded whole runs of run 012, the slice's at commit 36c7fbc and the top's at
8699f81, on layouts of the same RTL and flow. Figures that rest on the register files
are estimates, because those macros have a typical timing view only. RTL
freeze: commit 948c3cd (first frozen at 20a8ab3; see below).

| target | limit | slice `rnf_slice` | top `sawatch_rnf` | from |
|---|---|---|---|---|
| request latency, cluster to TXREQ flit | at most 7 cycles | | 6 cycles | bench, `test=latency` |
| read stream at a 1,024-cycle round trip | at least 990 beats/kcycle | | 993 (round trip 1,025) | bench, `test=workload` |
| half reads, half writes, one request a cycle | at least 990 requests/kcycle | | 1,000 | bench, `test=mixed` |
| random-address read stream | reported (known limit) | | 801 beats/kcycle | bench, `test=random` |
| snoop against pending requests | one cycle | one-cycle decision over 64 entries | | `rnf_snoop`, `test=snoop` |
| setup at SS, 1111 ps, 5% OCV, 33 ps | slack at least 0 | +102.5 ps | +22.4 ps | sign-off, run 012 |
| hold, 8 ps uncertainty, SS and FF | slack at least 0 | +11.5 ps (FF) | +8.0 ps (FF) | sign-off, run 012 |
| shift mode (100 MHz), hold | slack at least 0 | +33.4 ps (SS) | +25.1 ps (SS) | sign-off, run 012 |
| clock insertion at any flop | at most 595 ps | 197 ps mean behind the slice pin (SS) | 538.0 ps at the latest flop, flat over both levels (SS) | sign-off; own clock-tree check |
| skew over all flops of the hierarchy | at most 100 ps | 27.5 ps inside the slice | 51.2 ps over all 90,887 flops, flat (SS; 43.0 ps at FF) | sign-off; own clock-tree check |
| utilization of the partition (routed) | 54% | 54.33% | | sign-off, run 012 |
| channels between slices | at most 12 um | | 5.40 um (columns), 11.88 um (rows) | own layout-targets check |
| SLVT share of instances | at most 25% | 0% | 0% (of 336,847 cells in the engine) | own layout-targets check |
| layers | slice M1-M6, top M1-M7, power M8-M9 | M1-M6 | M1-M7 signals, M7-M9 mesh | sign-off routing, run 012 |
| static IR drop | 1% slice, 2% top (3% in all) | 0.89% | 1.58% VDD, 1.40% VSS | sign-off, run 012 |
| cells (synthesis) | 26,000 slice, 16,000 top (estimates) | 28,713 | 37,995 (queues and line stages kept) | sign-off size, run 012 |
| mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | 27 of 30, 20 of 20 | sign-off mutants, landing check at d66bbc4 |
| coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | sign-off coverage, landing check at d66bbc4 |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the plan, the slice ports, the
  design review (R1 to R18) and the integration notes are written. The two
  protocol models pass (`make model`), each broken variant that shows a rule
  to be needed fails as it must, and the five counterexamples of the first
  models are replayed by the bench.
- The RTL of both levels is complete at full size. It was frozen at 20a8ab3,
  and two changes followed at 948c3cd, each for a finding: every request flit
  now carries Size 6 (second review, R16), and the top sets the CompAck
  opcode at its TXRSP port register instead of staging the slices' constant
  opcode pins (sign-off's constrained-endpoint and crossing checks of the
  top). All 64 register files are the listed 32x46 and 128x64 macros; the
  withdrawn 64x64 macro is dropped from the kit's list by script, and a check
  fails the build if its name appears in a list, netlist or DEF.
- The bench passes all twelve runs on the RTL and on both netlists, with the
  latency, read-stream and mixed goals met.
- The slice is routed to a filled GDS with its views, and its whole sign-off
  run, recorded, ends in SIGNOFF PASS (run 012).
- The top is routed on M1 to M7 under its M7 to M9 mesh, filled and merged to
  GDS, and its whole sign-off run, recorded, ends in SIGNOFF PASS (run 012):
  setup +22.4 ps, hold +8.0 ps, 1.58% drop, port-register skew 16.4 ps, no
  DRC, router or LVS fault.
- The project's own checks (`make own-checks`) pass: flat setup +22.5 ps and
  hold +7.5 ps across the hierarchy, insertion at most 538.0 ps and skew
  51.2 ps over all flops, the layout targets, scan shift through all 40
  chains, and the four-state reset simulation.
- The landing check (`make test`) passes from a clean checkout.

Open:

- `make signoff` has not been timed as one run from a clean checkout. Its
  parts ran one after another on one build here (run 012): `make top` from
  an empty build, the slice's and the top's whole sign-off runs, and the own
  checks.
- The random-address read stream gives about 800 beats per 1,000 cycles,
  because one full slice holds up the in-order ingress. This is a known limit
  of the plan, measured and reported, not a target.
- Separate data and response (DataSepResp with RespSepData) are not taken:
  the home nodes must answer this engine's reads with CompData (second
  review, R17). The bench run that checks it fails and is listed in
  [signoff/pending](signoff/pending).
- Global routing of the top leaves tracks over the adjusted capacity in the
  bands, which detailed routing absorbs with no violation (run 012).
- Cell counts are above the plan's estimates (slice 28,713 against 26,000,
  top 37,995 against 16,000). The top's staging queues and credit
  pool were not in its estimate. The locked size limits are twice the
  specification's estimates, so the top passes the size check only against
  the locked figure; this stands in the pending list as `planned_size`.


## Building and testing

| command | what it does | time here |
|---|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutation checks on both levels, the slice through placement with its checks, equivalence of the placed slice, early sign-off of both levels, and the bad-input tests of the project's own checks | about 30 min (30 min at d66bbc4) |
| `make model` | the two protocol models (Debian's `rumur`) and two broken variants that must fail, outside CI | about 2 min |
| `make slice` | the slice from RTL to GDS and its views for the top | about 9 min on 8 threads |
| `make top` | both levels from RTL to GDS (the slice first) | about 35 min on 8 threads from an empty build; 24 min for the top from its power grid on |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the project's own checks | not timed in one run: the slice's sign-off run takes about 35 min, the top's about 110 min with its DRC, and the own checks 3 min, on top of `make top` |
| `make handoff` | the files of each level for chip integration in `build/handoff/`, from the layouts that passed sign-off (`make test-handoff` shows its checks failing on bad inputs) | about 3 min on 4 threads with a signed-off build |
| `make own-checks` | the project's own checks: flat timing, clock insertion and skew, layout targets, scan shift, four-state reset | 3 min |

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
