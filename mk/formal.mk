# Formal proofs of the RTL

FORMAL ?= build/formal
FORMAL_JOBS := 2

HOST_RX_PROOF := tests/formal/host_rx_fifo
HOST_RX_MUTANT := $(FORMAL)/host_rx_fifo_mutant
HOST_RX_LINE := rtl/chip/evcat_host_rx_line.v

.PHONY: formal formal-host-rx-fifo

formal: formal-host-rx-fifo

# Host FIFO handshake
# The proof at the interface's clocks must end proved, and the same proof
# on a copy of the line module whose break takes 4 cycles must end with a
# trace that breaks its assertion. A timeout or an undecided engine fails.
formal-host-rx-fifo:
	@mkdir -p $(HOST_RX_MUTANT)
	@sed -f $(HOST_RX_PROOF)/short_break.sed $(HOST_RX_LINE) > $(HOST_RX_MUTANT)/evcat_host_rx_line.v
	@! cmp -s $(HOST_RX_LINE) $(HOST_RX_MUTANT)/evcat_host_rx_line.v \
	  || { echo "FAIL  host_rx_fifo: the break length to cut was not found in $(HOST_RX_LINE)"; exit 1; }
	@HOST_RX_MUTANT=$(HOST_RX_MUTANT) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/host_rx_fifo \
	  $(HOST_RX_PROOF)/host_rx_fifo.sby > $(FORMAL)/host_rx_fifo.log 2>&1; status=$$?; \
	  rates=$$(cut -d' ' -f1 $(FORMAL)/host_rx_fifo_rates/status 2>/dev/null); \
	  short=$$(cut -d' ' -f1 $(FORMAL)/host_rx_fifo_short_break/status 2>/dev/null); \
	  trace=$$(grep -o 'failed assertion .*evcat_host_rx_formal.sv.* step [0-9]*' $(FORMAL)/host_rx_fifo_short_break/logfile.txt 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$rates" = PASS ]; then \
	    echo "PASS  host_rx_fifo rates: no break starts during the release, proved"; \
	  else \
	    echo "FAIL  host_rx_fifo rates: ended $${rates:-without a status} (sby exit $$status)"; \
	  fi; \
	  if [ "$$short" = FAIL ] && [ -n "$$trace" ]; then \
	    echo "PASS  host_rx_fifo short_break: the proof fails on the 4-cycle break at step $${trace##* }"; \
	  else \
	    echo "FAIL  host_rx_fifo short_break: ended $${short:-without a status}, expected a failed assertion"; \
	  fi; \
	  [ $$status -eq 0 ] && [ "$$rates" = PASS ] && [ "$$short" = FAIL ] && [ -n "$$trace" ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/host_rx_fifo.log | tail -20; exit 1; }
