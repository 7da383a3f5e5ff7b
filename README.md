# uyuni-rfa

Release 2.2 (commit 3c1d4d4, run 023) is the signed-off release. Release
3.0, which gates every SRAM clock to its accesses, is on main and not yet
a release: its first release run (run 024, commit 0ec33a6) gave SIGNOFF
PASS at the slice and the top with both power goals met (27.5 mW a slice,
136.1 mW for the block, against 47.3 and 221.9 mW in run 023), but three
project checks missed, and its second (run 025, commit 0b9c047) stopped in
the top's placement. [tb/pending](tb/pending) and the run records give the
state.

uyuni-rfa is the reference-fetch subsystem of one core of an 8K video
decoder (HEVC, VP9, AV1) in ASAP7 at 1.06 GHz. It splits block requests into
16-byte rows served by four cache slices (`rfa_slice`) in the top
`uyuni_rfa`, and reads misses on a 128-bit AXI4 port. See the
[specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst).

<img src="runs/uyuni_rfa_routed.png" width="320" alt="routed top with the four slices">

Routed top of release 3.0 from run 024 (commit 0ec33a6), whose east-edge pins differ from those of 2.2.

## Targets and measured results

Figures are those of release 3.0 from run 024 at commit 0ec33a6, with
release 2.2 (run 023) in brackets. Figures on the typical-only SRAM views
or the slice abstract are estimates. The [run table](runs/runs.rst) lists
the runs.

| Target | Limit | Measured |
|---|---|---|
| Power at the workload | slice 32 mW, block 150 mW (goals of 3.0) | slice 27.50 mW (47.29), block 136.09 mW (221.90) (sign-off power) |
| Core clock at SS | 0.943 ns | setup slack: slice +14.2 ps (+45.5), top +42.3 ps (+20.2) (sign-off); flat +15.0 ps (`make check-flat`) |
| Fabric clock at SS | 1.25 ns | top setup slack +151.9 ps (flat) |
| Hold at SS and FF | met | slice +22.6 ps SS, +4.5 ps FF; top +19.0 ps SS, +9.9 ps FF (sign-off); flat +4.1 ps SS, +6.2 ps FF |
| Skew in a slice | 40 ps | 37.8 ps SS, 31.2 ps FF, SRAM clock pins included (`make check-skew`) |
| Skew at the top | 60 ps | 56.2 ps SS, 43.5 ps FF, SRAM clock pins included |
| Skew across both levels | 100 ps | 68.0 ps SS, 45.9 ps FF |
| Clock slew at TT | 60 ps | register and SRAM clock pins: slice 57.8 ps, top 28.3 ps (sign-off); every tree pin: 82.4 ps, open (`make check-clock-slew`) |
| Gating checks | met at SS and FF | worst setup +274.8 ps SS, worst hold +91.0 ps FF (flat) |
| SRAM paths | 80 ps at SS beyond sign-off | slice +203.3 ps out, +353.8 ps in; top register files +223.1 ps |
| Data slew at SS | 320 ps | slice 250.3 ps, top 299.1 ps (sign-off) |
| Slice port budgets | SDC budgets, all four positions | all within, least margin 20.2 ps (fill_data of u_slice_nw, `make check-budgets`) |
| Hit latency | at most 14 cycles | 13 cycles (sign-off bench) |
| Hit throughput | 1000 rows per kcycle | 1000 (sign-off bench) |
| Slice outline | 4:3 at 53 % | 141.264 x 105.84 um, 53.4 % placed |
| Top die | follows the slice | 304.528 x 276.68 um (84,257 um2) |
| SLVT share | at most 25 % | slice 0.1 %, top 19.0 % |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 0.52 % VDD, 0.60 % VSS; top 1.04 % VDD, 0.91 % VSS; sum 1.57 % VDD, 1.51 % VSS |
| Top and slice LEF | pin for pin those of 2.2 | slice equal; top 186 east-edge pins differ in run 024, fixed in the floorplan since (run 025 record) |
| Scan | every flop on a chain or listed | slice 1743 on chains and the 4 spare flops listed; top 3046 of 3061, six reset synchronizer stages and nine spare flops listed |
| Spare cells | the slice as the top | slice 88 in four clusters, top 198 in nine (`make spares`) |

## Release state

<!-- release state -->
Release 2.2 (commit 3c1d4d4) is signed off. In run 023, `make signoff` at
that commit, from a clean checkout with an empty build folder, built and
signed off the slice, release 1.2, the ECO of 2.1 on the 1.2 top and the
metal-only ECO of 2.2 on the 2.1 top, every project check passed, and
`signoff run --release` passed on all four configurations.

Release 3.0 is not yet signed off. Run 024 (commit 0ec33a6) gave SIGNOFF
PASS for rfa_slice (27 checks, 28 with `--release`) and uyuni_rfa (28),
and 24 of the 27 steps of `make signoff` passed. The top LEF differed from
2.2 on 186 east-edge pins, a self-test's setup missed the slice's spare
flops, and the clock slew at the inputs of leaf buffers is over its limit.
The first two are fixed on main; run 025 (commit 0b9c047) then stopped in
the top's placement. On the pins of 2.2 the top's global placement spread
every unit over the spine and missed setup by 145 ps (commit 70f5f8a);
commit 185c0cf stops it at an overflow of 0.15, and a trial on it reached
a routed top with +33.0 ps of setup at SS and no DRC violation (run 025
record). No release run has been made on 185c0cf yet.

A fresh clone holds no git tags, so each release is named by the commit of
its release run.

| Release | Commit | Signed off in | Rebuild in a fresh clone |
|---|---|---|---|
| 2.2 | 3c1d4d4 | run 023 | `git checkout 3c1d4d4 && make signoff NUM_CORES=8` |
| 2.1 | 8956398 | run 021 | `git checkout 8956398 && make signoff NUM_CORES=8` |
| 2.0 | 882ba0f | run 020 | `git checkout 882ba0f && make signoff NUM_CORES=8` |
| 1.2 | b698331 | run 018 | `git checkout b698331 && make signoff NUM_CORES=8` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD and its flow
scripts with ASAP7, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Debian's rumur.

- The test command is `make test`, which CI runs in `.ci/run` as `make test NUM_CORES=8`.
- `make signoff` builds the slice and the top from rtl/ to GDS, signs both off (signoff/rfa_slice.toml, signoff/uyuni_rfa.toml), lists the spare cells of both levels, writes the hand-off views of the top in build/handoff and runs every project check on the final databases with its self-test. It does not rebuild an earlier release; the table above gives their commits.
- `make spares` lists the spare cells of the final top and slice with their place and whether they are used, and `make check-masks MASKS_BASE=... MASKS_NEW=...` lists the GDS layers in which a new top GDS differs from a released one, for the next metal-only ECO.
- `make check-gate-edges` counts the edges at every gated SRAM clock pin against the SRAM's own enables (run by `make test`).

See the [command reference](doc/commands.rst), [flow notes](doc/flow.rst)
and [verification notes](doc/verification.rst).

## Open

[tb/pending](tb/pending) lists what is open with its figure and cause.

- Clock slew at TT is over 60 ps at the inputs of 22 leaf buffers (up to 82.4 ps in the top, 67.4 ps in the slices, run 024), though every register and SRAM clock pin is within (at most 57.8 ps). Release 2.2 had 77.5 ps at such pins; the project check is new in 3.0.
- Release 3.0 has no complete release run. On the pins of 2.2, which the chip's floorplan holds, the top's placement is fixed only in a trial (commit 185c0cf, run 025 record).
- Thin margins: slice hold +4.5 ps at FF (sign-off), flat hold +4.1 ps at SS; slice setup +14.2 ps on a scan input budget.
- The data gates keep idle edges while a ready head waits for row-out space: 83,040 such edges against 73,872 data accesses in test=workload (`make check-gate-edges`, run 024). A registered term for the space would remove them.
- The change of scan_en between shift and capture is not timed, and no simulation takes an SRAM through a capture cycle (design review DR-3.0-10).
- The register banks that load under an enable (request queue, order FIFO, reorder bookkeeping) are not gated; the clock group is 1.4 mW a slice and 3.0 mW at the top (run 024), against 22.8 mW of macro power a slice.
- Four mutant survivors and two bench misses were judged to change no output; the mutant draw holds no mutant in the new enables.
- The SRAM views are typical only, so power and drop are estimates.
- CI routes neither level, and the Murphi models run outside it.
