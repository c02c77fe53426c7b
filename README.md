# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray: four hardened
partitions (`dbf_partition`) split each element's complex stream into 16 subbands, weight
every subband sample for two beams and add their four elements, and the top
(`washita_dbf`) adds the partitions, turns both beams back into time samples and sends one
16-bit I/Q sample every other cycle. It runs at 1.0625 GHz in ASAP7, with 28 SRAM macros,
AHB-Lite configuration on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. See the table below and `signoff/pending`.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator, Icarus Verilog | testbench, gate-level and four-state simulation |
| KLayout (`$PYTHON_EXE` has its module) | layout pictures, GDS |
| Python 3 with pytest and numpy (Debian packages) | reference model and the project's own checks |

## Test command

```
make ci
```

`.ci/run` installs the Debian packages and calls it. `make signoff` rebuilds every level
from a clean checkout and runs the whole sign-off; it takes hours.
