# Kushtia-PCE

The phase-coherence engine of a four-port vector network analyzer's receiver
ASIC. It mixes eight real IF receivers to baseband with one NCO per port,
integrates one complex result per receiver and sweep point, and keeps the four
ports phase-coherent with one tracking loop per port. It is one flat block in
IHP SG13G2 at 115 MHz with eight SRAM macros.

## Status

Work in progress: RTL, model and testbench are being brought up. Figures
follow with the first runs.

## Using the repository

The test command is:

    make test

It runs the reference model's unit tests and every testbench run in
Verilator.

Tools the project needs, all on the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
