# uyuni-rfa

uyuni-rfa is the reference-fetch subsystem of one core of an 8K multi-standard
video decoder (HEVC, VP9, AV1), in ASAP7 at 1.06 GHz. It takes block requests
from the prediction unit, clamps each reference area to the padded picture,
splits it into 16-byte rows, translates every row to a tiled frame-buffer
address and steers it to one of four identical cache slices. Hits return one
row per core cycle in request order. Misses are read on a 128-bit AXI4 port on
the 800 MHz fabric clock and return through a 32-line reorder buffer. The
entropy decoder's coefficient bus crosses the block in exactly two cycles.

The design has two levels: the slice `rfa_slice` (four ways, 16 KB, four
fakeram_256x128 and two fakeregfile_64x64), placed four times, and the top
`uyuni_rfa` with the front end, the miss path, the crossing and three more
SRAMs. The block specification is [doc/specification.rst](doc/specification.rst),
the port-level view [doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

**Release 2.0 (commit 882ba0f) is signed off.** Its release run (run
020, `make signoff` from a clean checkout with an empty build folder) built
release 1.2, signed it off, applied the ECO of release 2.0 to its top and
signed that off too: SIGNOFF PASS at `rfa_slice` (27 checks), at
`uyuni_rfa`, release 1.2 (28 checks), and at `uyuni_rfa_eco`,
release 2.0 (29 checks), with every project check passing on both
tops. `signoff run --release` passed on all three in the same clone afterwards (28, 29 and 30 checks, the record check included). [signoff/pending](signoff/pending) is empty.

Release 2.0 changes one thing in the block's behaviour: an error row that
is a data row carries mid-grey samples (0x80 in every byte of an 8-bit
block, 0x0200 in every sample of a 16-bit block) in place of zero data, so
that a lost or failed reference predicts grey rather than black. It is an
ECO on the released top database. 364 cells were added and none of
release 1.2 was moved or removed, the four slices are the released master,
and the top LEF and pin table are those of 1.2. Release 1.2 (run 018,
commit b698331) is the top database before the ECO: `make chip-gds` builds
it without the ECO, `make signoff` signs it off on the way to 2.0, and
`make handoff-1.2` writes its views.

<img src="runs/uyuni_rfa_routed.png" width="320" alt="routed top with the four slices"> <img src="runs/uyuni_rfa_eco_cells.png" width="320" alt="cells of the top of release 2.0, those of the ECO in green">

The routed top of release 1.2 (run 018, byte-identical in run 020), and the
cells of release 2.0 in run 020 with the 364 that the ECO added in green,
most of them beside the order record.

## RTL freeze

The RTL is frozen. Files under `rtl/` and `rtl/rfa_pkg.sv` change only with
a written reason. One change came after the freeze, in the top only: the rtl
check of the top's sign-off on the first routed top (run 010) found 8
registers of u_split that differ from the RTL, because block_line_max[1:0] in
rfa_clamp was a register without reset that is always loaded with 3 and that
synthesis kept as a constant. Those two bits are now constants in the RTL
(commit fa4fd49), and the rtl check of run 018 passes. The slice outline is
fixed with the freeze at 141.264 x 105.84 um (4:3, 14,951 um2). The RTL of
release 1.1 is locked, and the sign-off's lock check compares `rtl/` with
it, so release 1.2 has the same RTL. A later functional change is made as
an ECO on the released database, with its RTL change as a patch.

Release 2.0 is such a change. Its RTL, bench, model and four-state bench
changes are patches in `eco/`, which make applies to a copy in
`build/eco/src`; `rtl/`, `tb/` and `model/` stay as released. The copy is
synthesized with the top's settings, and the modules that the patch changes
are spliced into the released netlist, which is the netlist the ECO's
sign-off compares with (`flow/eco/splice.py`). `flow/eco/cones.py` writes
the patch of the layout: the new order-record bit is built as a copy of
bit 3 of the layout's own entries (`eco/registers.txt`), other new logic is
copied from the patched synthesis and cut at every net whose function the
layout already has, and the grey OR gates are put in front of the loads of
the arriving row data. `flow/eco/eco.tcl` applies it to the 1.2 database,
places the new cells with every other cell locked, repairs slew and hold,
reroutes the changed nets and extracts; `make eco-gds` streams the GDS. Run
019 records the trials that led to it.

## Targets and measured results

Every figure comes from run 020 at commit 882ba0f, and those of the top are
of release 2.0 unless the row says otherwise; the top of release 1.2 in run
020 is byte-identical to that of run 018, whose figures the brackets give.
Runs are listed in [runs/runs.rst](runs/runs.rst), and sign-off figures are
in [runs/signoff.csv](runs/signoff.csv). Figures that rest on the
typical-only SRAM views or on the slice's abstract are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 0.943 ns | setup slack: slice +45.5 ps, top +16.2 ps (1.2: +21.7) (sign-off); flat +16.2 ps (`make eco-check-flat`) |
| Fabric clock at SS | 1.25 ns | top setup slack +153.3 ps (flat) |
| Hold at SS and FF | met | slice +34.6 ps SS, +15.5 ps FF; top +11.4 ps SS, +6.3 ps FF (1.2: +10.6, +2.9) (sign-off); flat +11.2 ps SS, +6.3 ps FF |
| Skew in a slice | 40 ps | 28.4 ps SS, 26.0 ps FF (`make eco-check-skew`) |
| Skew at the top | 60 ps | 43.9 ps (sign-off); top registers 43.9 ps SS, 33.8 ps FF |
| Skew across both levels | 100 ps | 44.6 ps SS, 38.4 ps FF |
| Clock slew at TT | 60 ps | slice 40.5 ps, top 53.7 ps (sign-off) |
| Data slew at SS | 320 ps | slice 272.6 ps, top 317.3 ps (sign-off) |
| Port slew | 320 ps on every port (SDC) | no port over at either level (sign-off) |
| Slice port budgets | SDC budgets, all four positions | all within, least margin 25.3 ps (row_valid of u_slice_ne, `make eco-check-budgets`; 1.2: 42.4 ps, fill_data[36] of u_slice_nw) |
| Hit latency | at most 14 cycles | 13 cycles (sign-off bench of 2.0) |
| Hit throughput | 1000 rows per kcycle | 1000 (sign-off bench of 2.0) |
| Slice outline | 4:3 at 53 % | 141.264 x 105.84 um, 53.2 % placed |
| Top die | follows the slice | 304.528 x 276.68 um (84,257 um2) |
| Channels between slices | 12 um | 12.000 um, spine 45.000 um |
| SLVT share | at most 25 % | slice 0.0 %, top 20.0 % (1.2: 19.7 %) |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 0.65 % VDD, 0.67 % VSS; top 1.87 % VDD, 1.49 % VSS (sign-off); sum 2.52 % VDD, 2.17 % VSS (`make eco-check-ir-sum`) |
| Power at the workload | - | 221.9 mW for the block (estimate) |
| Register file paths (DR-14) | 80 ps of setup beyond sign-off | least 197.5 ps at SS (u_ref_table output) in release 1.2; not measured on 2.0 |
| Cells | about 22,000 slice, 16,000 top planned | 11,353 slice and 15,040 top synthesized (2.0: 15,701 in the spliced netlist) |
| ECO: cells added | at most 2 % of the top's cells | 364 cells, 1.82 % of the 20,038 placed (sign-off goal) |
| ECO: cells of 1.2 moved | none | none moved, removed or resized (sign-off frozen check, whose only listed exceptions are the 68 new registers on the clock tree) |
| ECO: top LEF | pin for pin that of 1.2 | 985 pins and the size equal (`make eco-check-lef`); the file is byte-identical |

The top's margins are thin in three places in release 2.0: hold +6.3
ps at FF, the worst data slew 2.7 ps and the worst clock slew 6.3 ps under
their limits. All three passed the sign-off and the project's checks. The
integration notes (section 12) list them with the other weaknesses.

The slice is half its planned size. The request-queue depth was set to 24,
the depth nearest the plan, from the counts of run 001; no logic is added to
reach a size.

## Verification

- The testbench `tb/uyuni_rfa_tb.sv` is self-checking against the reference
  model `model/rfa_model.sv` and tests the slices where they stand. Its twelve
  runs are listed in `designs/uyuni_rfa.json`; the slice is judged on the same
  runs through `designs/rfa_slice.json`.
- `signoff run --only lock,design,bench,coverage,mutants` runs in CI and
  passes at both levels (coverage bar 90 % of lines and branches). On commit
  fa4fd49, `signoff run signoff/uyuni_rfa.toml --only
  lock,design,bench,coverage,mutants -j 3 --out build/verif/top` and the same
  for `signoff/rfa_slice.toml` with `--out build/verif/slice` measured 100 %
  of lines at both (834 of 834 top, 298 of 298 slice), branches 99.7 %
  (352 of 353, top) and 99.1 % (114 of 115, slice), mutants 29 of 30 and
  20 of 20 (top), 28 of 30 and 19 of 20 (slice).
- Two Murphi models (`model/murphi/`) check the crossing protocol and the
  slice lookup pipeline: `make model`, outside CI (needs Debian's rumur).
- Release 2.0's bench is the patched copy (`eco/bench.patch`), run through
  `signoff/uyuni_rfa_eco.toml` and `designs/uyuni_rfa_eco.json`. The model
  and the row check expect grey or zero data on every error row. The sign-off
  allows twelve runs, so the directed checks of the change run at the end of
  clamp_edges (and alone under `+test=error_data`): an unloaded reference,
  an empty way mask and planes of zero size with 8-bit and 16-bit samples,
  AXI errors on lines of 8-bit and 16-bit data rows and of a header row,
  compressed blocks, and error rows held at the port under back pressure.
  Each step counts the error rows of each kind and fails if one it needs
  never came. The patched bench failed on the RTL of release 1.2, and on
  copies with the 16-bit grey big-endian, with grey on header error rows,
  with the spare entry or the port taking the data without grey, and with
  grey on the top's own error rows only. Two changes were not caught, and
  both were read to change no output: `~spare_valid` left out of the port's
  grey term in an earlier form of the patch, and the split taking the sample
  size one register later. The mutant draw of the patched copy (29 of 30,
  20 of 20 in run 020) holds no mutant in the changed logic.

Known mutant survivors, each run against all twelve runs and judged to change
no output that the specification defines:

| Level | Mutant | Why no run catches it |
|---|---|---|
| top | `rfa_clear_fabric.sv:53`, `state == DRAIN` inverted | differs only with a fabric reset shorter than the 6.25 ns minimum |
| slice | `rfa_tag.sv:299`, `update_tag_match` stuck at 0 | no full tag write meets a lookup in the compare stage, because the reset walk takes no request and an allocation empties the stage, so no hit or pending decision changes (`make proof PROOF_BUILD=build/verif/formal`: base case of 80 cycles from reset and induction pass; `make proof-selftest` fails it on a copy in which a lookup follows a miss into compare) |
| slice | tag SRAM of ways 0 and 1 written on the falling edge | the fetch stage's forwarding overwrites the fields that the early write changes |
| slice | `rfa_data.sv:50`, way 3 read every cycle | changes `row_data` only while `row_valid` is 0 |

## Building and testing

The tools the project needs are on the machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, and rumur from Debian for
the models. `build/` holds every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make test` | the CI checks: benches, coverage and mutants at both levels and of the patched copy of release 2.0, the four-state reset run of both releases, the tag forwarding proof and its self-test, the slice flow through placement with its self-tests, floorplan, SLVT and utilization checks, the checks' own self-tests, early constraint checks of both levels, the top's synthesis on views of the placed slice |
| `make signoff` | both levels of release 1.2 from the RTL to GDS with their ECO stages, the ECO of release 2.0 on the top, the hand-off views of both releases, `signoff run` on the slice and both tops, and every project check on both tops with its self-test (`scripts/signoff_all.sh`) |
| `make eco` | the ECO of release 2.0 alone on a kept build of release 1.2: the patched copy (`eco-src`), its synthesis (`eco-synth`), the patch of the layout, the ECO stage (`eco-layout`) and its GDS (`eco-gds`) |
| `make eco-check-*` | the project's checks on the ECO's top: `fourstate` on the patched RTL, `slvt`, `scan`, `flat`, `skew`, `channels`, `budgets`, `ir-sum`, and `lef`, which holds the top LEF of 2.0 to that of 1.2 pin for pin; with `eco-check-fourstate-selftest`, `eco-check-lef-selftest` and `eco-cones-selftest` |
| `make eco-image` | the picture of release 2.0's cells with those of the ECO marked |
| `make slice-gds`, `make chip-gds` | the slice to its final GDS; the top to its final GDS with the four slices merged |
| `make slice-stamps`, `make top-stamps` | the content stamps of a kept build, written from the current inputs without running a stage; a stage whose inputs changed since it was built is left to be redone |
| `make handoff` | every view of release 2.0 for the chip in `build/handoff/`, each checked to exist and be non-empty; `HANDOFF_TOP`, `HANDOFF_SLICE` and `HANDOFF_ABSTRACT` can point at copies of the final databases |
| `make handoff-1.2` | the same views of release 1.2, from the top database without the ECO, in `build/handoff_1_2/` |
| `make handoff-gds` | the assembled top GDS of the run, checked for four merged slices |
| `make handoff-views` | the top LEF and its Liberty views at SS and FF, one corner a session, with each clock's tree paths rewritten from the sinks of the final database |
| `make handoff-sdc`, `handoff-sdc-selftest` | the four hand-off SDCs with the mean clock arrival resolved to named register pins, each read back in sta with only the handed-off netlist, Liberty and SPEF; and the read-back failing on a misspelled port, a missing output delay, a `source` line and a missing file |
| `make handoff-pins` | the pin table with the clock of each pin, checked against the RTL ports |
| `make handoff-stations` | the coefficient bus stations, pins and channel, and the slack of the bus stages at SS and FF |
| `make check-scan-slice`, `check-scan-top` | a shift through every scan chain of the final netlists |
| `make check-flat`, `check-skew` | flat timing of both levels with each slice's parasitics, and clock skew across both levels |
| `make check-ir-sum`, `check-channels`, `check-budgets` | drop summed over both levels, channel widths, slice port budgets against the top's arrivals |
| `make model` | both Murphi models |
| `make proof`, `make proof-selftest` | the tag forwarding proof on the slice RTL, and its failure on a copy in which a lookup follows a miss into compare |

CI routes neither level. Its top synthesis and early check read slice views
written from the placed slice with estimated wires and ideal clocks
(`ABSTRACT_SOURCE=place`), kept in `build/rfa_slice/abstract_place` with the
top in `build/uyuni_rfa_place`. Every other top target, `make signoff`
included, reads the routed slice's views in `build/rfa_slice/abstract`.

The placed slice has no scan chains yet, because they are stitched after
placement, and its scan_out pins are still tied low as in the RTL. Its
views therefore have no arc on scan_in or scan_out, and the CI top leaves
the paths between the slices' scan pins and the top's scan ports untimed.
No CI result is handed off or signed off. The views of the routed slice
carry both arcs, and the top's sign-off, `make check-flat` and
`make check-budgets` time those paths in `make signoff`.

Each level's timing ECO stage of release 1.2 repairs its routed database
and routes it again. If the top's ECO route leaves a marker, `flow/uyuni_rfa/routed_final.tcl` writes
the routed database as final instead, without the ECO's repairs, and the make
log says so. The release run (run 018) did not need it, because the top's
routed database met its targets and the ECO had nothing to repair.

Every layout and view-writing stage runs on 8 threads, `FLOW_THREADS` in the
`Makefile`, whatever `NUM_CORES` or `make -j` say, because detailed
placement, repair and routing give other databases on another thread count.
Releases 1.2 and 2.0 were built at that figure. The figure is in every stage stamp,
so changing it redoes the layout. Every stage is redone on a change of the
content of its inputs and never on a date alone. With the thread count
fixed and optimize_mirroring left out (run 016), the same commit gives the
same databases: the slice of runs 016, 017 and 018 and the top's clock
stage run again from one input were byte-identical, and run 020 rebuilt
the slice and top of run 018 and the ECO'd top of run 019 byte for byte.

`make signoff` took 106 min 18 s on 8 cores in run 020, with CI running
beside its first 20 minutes, and `make test` 12 min 45 s in CI on commit
882ba0f.

The project's own checks cover only what the sign-off command does not
measure: scan shift, the four-state reset run, flat timing and skew across
the levels, SLVT share, slice utilization and outline, channel widths, the
summed drop and the slice port budgets. Each has a self-test that shows it
failing on a bad input.

The test command is `make test`. Besides the checks of release 1.2 it runs
the patched bench with coverage and mutants, and the four-state run of the
patched RTL with its self-test.
