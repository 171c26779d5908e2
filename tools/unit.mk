# Simulator options of the unit testbenches

# One simulation thread and one build thread with a fixed seed, so that a
# bench repeats exactly. The kit's cell and SRAM models and the RTL come in
# as libraries, with specify blocks off, since the RTL has no delays. The
# reference model packages carry no timescale of their own.
UNIT_SIM := $(SIM) --threads 1 --build-threads 1 --seed 1

# $(call unit_options,LIBRARIES,SOURCES): shell commands that print the
# options file
unit_options = echo -nospecify; echo --timescale 1ns/1ps; \
  for file in $(1); do echo "-v $$file"; done; \
  for file in $(2); do echo "$$file"; done

# $(call unit_command,TOP,OPTIONS_FILE)
unit_command = $(UNIT_SIM) --top $(1) -f $(2)
