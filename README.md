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

<img src="runs/uyuni_rfa_placed.png" width="420" alt="placed top with the four slices">

The picture is the top placed on the slices' abstracts (run 002).

## Status

The design is **not signed off**. The slice is scanned, clocked and routed,
and its first whole sign-off run (run 006) passes 23 checks; routing, DRC, LVS
and the static drop are open. The top is placed and has its clock tree; its
detailed routing does not converge yet, so it has no sign-off run. Every open
item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and measured results

Figures name the run that made them; runs are listed in
[runs/runs.rst](runs/runs.rst). Placement figures are setup at the SS corner
with placement parasitics and ideal clocks. Figures that rest on the
typical-only SRAM views or on the slice's abstract are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS | 0.943 ns | slice WNS +48.4 ps, top WNS +33.1 ps (placed) | 004 71703cb, 003 86edc74 |
| Fabric clock at SS | 1.25 ns | top WNS +151.0 ps (placed) | 003 86edc74 |
| Hold at FF | met | slice +2.8 ps (sign-off); top +9.6 ps after its clock tree (flow, placement parasitics) | 006 de42edb, top-cts 38737d9 |
| Skew across both levels | 100 ps | slice 30.5 ps (sign-off); both levels 48.3 ps at SS, 30.2 ps at FF in the top's clock-tree stage | 006, top-cts 38737d9 |
| Hit latency | at most 14 cycles | 13 cycles | bench, test=workload |
| Hit throughput | 1000 rows per kcycle | 1000 | bench, test=workload |
| Slice outline | 4:3 at 53 % | 148.176 x 110.16 um trial outline at 49.1 % | 004 71703cb |
| Channels between slices | at most 12 um | 12 um, held by the top floorplan check | 002 4891ed7 |
| Routing layers | slice M6, top M7 | slice routed on M2 to M6; top not routed | 005 |
| SLVT share | at most 25 % | slice 0.0 %, top 23.2 % of logic cells (placed, `scripts/slvt_share.tcl`) | 003 86edc74 |
| Static IR drop | 3 % per rail (slice 1 %, top 2 %) | slice 1.13 % (sign-off, over its share); top 1.24 % flow estimate | 006, 002 |
| Slice cells (estimate) | about 22,000 | 11,359 at REQ_QUEUE_DEPTH 24 | 001 |
| Top cells (estimate) | about 16,000 | 15,276 own cells at synthesis | 002 |

The slice is half its planned size. The request-queue depth was set to 24,
the accepted depth nearest the plan, from the counts of run 001; no logic is
added to reach a size.

## Verification

- The testbench `tb/uyuni_rfa_tb.sv` is self-checking against the reference
  model `model/rfa_model.sv` and tests the slices where they stand. Its twelve
  runs are listed in `designs/uyuni_rfa.json`; the slice is judged on the same
  runs through `designs/rfa_slice.json`.
- `signoff run --only lock,design,bench,coverage,mutants` passes at both levels:
  100 % of lines at both, branches 99.7 % (top) and 99.1 % (slice), mutants
  29 of 30 and 20 of 20 (top), 28 of 30 and 19 of 20 (slice).
- Two Murphi models (`model/murphi/`) check the crossing protocol and the
  slice lookup pipeline: `make model`, outside CI (needs Debian's rumur).

Known mutant survivors, each run against all twelve runs and judged to change
no output that the specification defines:

| Level | Mutant | Why no run catches it |
|---|---|---|
| top | `rfa_clear_fabric.sv:53`, `state == DRAIN` inverted | differs only with a fabric reset shorter than the 6.25 ns minimum |
| slice | `rfa_tag.sv:299`, `update_tag_match` stuck at 0 | the forwarding of a full tag write into compare is never used, because an allocation always empties the compare stage; the logic looks unused |
| slice | tag SRAM of ways 0 and 1 written on the falling edge | the fetch stage's forwarding overwrites the fields that the early write changes |
| slice | `rfa_data.sv:50`, way 3 read every cycle | changes `row_data` only while `row_valid` is 0 |

## Building and testing

The tools the project needs are on the machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, and rumur from Debian for
the models. `build/` holds every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make test` | the CI checks: function checks and mutants at both levels, the slice flow through placement with its self-tests and floorplan check, early constraint checks of both levels, the top's synthesis |
| `make slice-place`, `make top-place` | each level's flow through placement |
| `make check-floorplan-slice`, `make top-check-floorplan` | the placed design against the floorplan and scan targets |
| `make model` | both Murphi models |

The test command is `make test`.
