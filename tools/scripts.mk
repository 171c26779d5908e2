# Simulator options of the scan flush

# The netlist runs with the kit's cell models as libraries, with their
# specify blocks off, since the flush is a zero-delay run.
SCAN_SIM := $(SIM) -nospecify --top evcat_scan_tb
