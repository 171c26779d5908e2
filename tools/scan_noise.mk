# Simulator options of the chip bench on the routed netlists

# One simulation thread and a fixed seed, so that a run repeats exactly.
# The kit's cell, SRAM and pad models come in as libraries with their
# specify blocks off, since the netlists run without delays.
SCAN_NOISE_SIM := $(SIM) --threads 1 --build-threads $(THREADS) --seed 1

# $(call scan_noise_options,LIBRARIES,SOURCES): shell commands that print the
# options file
scan_noise_options = echo -nospecify; echo --timescale 1ns/1ps; \
  for file in $(1); do echo "-v $$file"; done; \
  for file in $(2); do echo "$$file"; done

# $(call scan_noise_command,OPTIONS_FILE)
scan_noise_command = $(SCAN_NOISE_SIM) --top evcat_chip_tb -f $(1)
