# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, at 904 ps (1,105.92 MHz) at SS,
0.63 V, 100 C.

The block is not signed off. See [Status](#status).

## Targets and results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS | 904 ps | not measured yet | |

## Status

Nothing is closed yet.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `tests/` | own checks and their cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement and later stages, as OpenROAD scripts |
| `tools/` | everything that names the team's tools: make include, synthesis script, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Test

The test command, which CI runs:

    make ci

It needs the installed sign-off command `signoff`, which the project uses as
it is and never copies, and the tools listed in `tools/README.rst`.
