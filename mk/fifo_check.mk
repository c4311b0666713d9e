# each side of the command FIFO is cleared only at an edge of its own clock; FIFO_CHECK_ROOT names
# another tree to check, with its own design.json
FIFO_CHECK_ROOT ?= .
FIFO_CHECK_OUT ?= build/fifo_check
FIFO_CHECK_JOBS ?= 4
FIFO_CHECK_RTL = $(addprefix $(FIFO_CHECK_ROOT)/,$(shell tclsh flow/scripts/files.tcl $(FIFO_CHECK_ROOT)/design.json))

.PHONY: fifo-reset-check

fifo-reset-check:
	rm -rf $(FIFO_CHECK_OUT)
	mkdir -p $(FIFO_CHECK_OUT)
	verilator --binary --timing -j $(FIFO_CHECK_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique --top-module fifo_reset_probe \
	  --Mdir $(FIFO_CHECK_OUT)/obj -o probe -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(FIFO_CHECK_RTL) model/fakeram_256x64.sv tests/cases/fifo_reset_probe.sv \
	  > $(FIFO_CHECK_OUT)/compile.log 2>&1 || { grep -m 20 %Error $(FIFO_CHECK_OUT)/compile.log; exit 1; }
	$(FIFO_CHECK_OUT)/obj/probe +verilator+seed+1 2>&1 | tee $(FIFO_CHECK_OUT)/probe.log
	grep -qx 'fifo-reset-check: PASS' $(FIFO_CHECK_OUT)/probe.log
