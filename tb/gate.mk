# ----------------------------------------------------------------------------
# gate.mk  Scan flush, reset X check and BIST on the netlist
# ----------------------------------------------------------------------------

GATE_NETLIST ?= build/flow/results/ihp-sg13g2/lualaba/base/6_final.v
GATE_BUILD   ?= build/gate
GATE_JOBS    ?= 4
PDK_ROOT     ?= /opt/pdk
GATE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_TOP_MK  := $(firstword $(MAKEFILE_LIST))

GATE_SHIFT_PERIOD = $(shell sed -n 's/^set core_period *//p' constraints/lualaba_shift.sdc)
GATE_CORE_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
GATE_MACROS       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Icarus runs the kit's own cell models. Their flops switch Q in zero time, so the
# simulation copy of the netlist gives every flop output a short delay.
GATE_Q_DELAY_NS   ?= 0.1
GATE_SLOW_FILE    ?=
GATE_SCAN_ARGS    ?=
GATE_XCHECK_ARGS  ?=
GATE_XCHECK_CYCLES ?= 1000
GATE_ICARUS_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                     $(foreach macro,$(GATE_MACROS),$(GATE_KIT)/sg13g2_sram/verilog/$(macro).v) \
                     $(wildcard $(GATE_KIT)/sg13g2_sram/verilog/*_core_behavioral_bm_bist*.v)
GATE_ICARUS        = iverilog -g2012 -DFUNCTIONAL

.PHONY: gate-cts-netlist scan-flush xcheck bist-netlist gate-selftest

# ============================================================================
# Netlists
# ============================================================================

GATE_CTS_ODB ?= build/cts/results/ihp-sg13g2/lualaba/base/4_cts.odb

# Clock-tree netlist without physical-only cells, as the final netlist is written
gate-cts-netlist:
	mkdir -p $(GATE_BUILD)
	env GATE_ODB=$(GATE_CTS_ODB) GATE_VERILOG=$(GATE_BUILD)/4_cts.v \
	  openroad -exit -no_init scripts/gate/write_netlist.tcl > $(GATE_BUILD)/4_cts.log 2>&1 \
	  || { tail -5 $(GATE_BUILD)/4_cts.log; exit 1; }

$(GATE_BUILD)/icarus/netlist.v: $(GATE_NETLIST) scripts/gate/prepare_netlist.py $(GATE_SLOW_FILE)
	mkdir -p $(@D)
	python3 scripts/gate/prepare_netlist.py $(GATE_NETLIST) --output $@ --q-delay-ns $(GATE_Q_DELAY_NS) \
	  $(if $(GATE_SLOW_FILE),--slow-file $(GATE_SLOW_FILE))

# ============================================================================
# Scan flush: every chain shifted end to end against its traced length
# ============================================================================

$(GATE_BUILD)/icarus/scan_flush.vvp: $(GATE_BUILD)/icarus/netlist.v tb/gate/scan_flush_tb.sv
	$(GATE_ICARUS) -s scan_flush_tb -o $@ tb/gate/scan_flush_tb.sv $< $(GATE_ICARUS_MODELS) \
	  > $(GATE_BUILD)/icarus/scan_flush.build.log 2>&1 || { grep -m5 error $(GATE_BUILD)/icarus/scan_flush.build.log; exit 1; }

# One simulation a chain, so that the chains share the threads. The others shift
# zeros in the same runs.
GATE_SCAN_CHAINS ?= 0 1 2 3

scan-flush: $(GATE_BUILD)/icarus/scan_flush.vvp
	@mkdir -p $(GATE_BUILD)/scan; \
	status=0; \
	python3 scripts/gate/scan_chains.py $(GATE_NETLIST) --report $(GATE_BUILD)/scan/chains.txt \
	  --plusargs $(GATE_BUILD)/scan/chains.args || status=1; \
	start=$$(date +%s); \
	for chain in $(GATE_SCAN_CHAINS); do echo $$chain; done | xargs -P $(GATE_JOBS) -I{} sh -c \
	  'vvp -n $< $$(cat $(GATE_BUILD)/scan/chains.args) +period_ns=$(GATE_SHIFT_PERIOD) +only_chain={} \
	   $(GATE_SCAN_ARGS) > $(GATE_BUILD)/scan/flush.chain{}.log 2>&1'; \
	for chain in $(GATE_SCAN_CHAINS); do \
	  log=$(GATE_BUILD)/scan/flush.chain$$chain.log; \
	  grep '^SCAN FLUSH [A-Z]* chain' $$log || echo "SCAN FLUSH FAIL chain $$chain gave no verdict"; \
	  grep -q "^SCAN FLUSH PASS chain $$chain " $$log && ! grep -q '^SCAN FLUSH FAIL' $$log || status=1; \
	done; \
	echo "SCAN FLUSH $$([ $$status = 0 ] && echo PASS || echo FAIL) chains $(GATE_SCAN_CHAINS) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# X check: control outputs known after a chip reset in function mode
# ============================================================================

$(GATE_BUILD)/icarus/xcheck.vvp: $(GATE_BUILD)/icarus/netlist.v tb/gate/xcheck_tb.sv
	$(GATE_ICARUS) -s xcheck_tb -o $@ tb/gate/xcheck_tb.sv $< $(GATE_ICARUS_MODELS) \
	  > $(GATE_BUILD)/icarus/xcheck.build.log 2>&1 || { grep -m5 error $(GATE_BUILD)/icarus/xcheck.build.log; exit 1; }

xcheck: $(GATE_BUILD)/icarus/xcheck.vvp
	@mkdir -p $(GATE_BUILD)/xcheck; \
	vvp -n $< +period_ns=$(GATE_CORE_PERIOD) +cycles=$(GATE_XCHECK_CYCLES) $(GATE_XCHECK_ARGS) \
	  > $(GATE_BUILD)/xcheck/xcheck.log 2>&1; \
	grep '^XCHECK' $(GATE_BUILD)/xcheck/xcheck.log; \
	grep '^XCHECK' $(GATE_BUILD)/xcheck/xcheck.log | tail -1 | grep -q '^XCHECK PASS'

# ============================================================================
# BIST on the netlist: every macro port passes, a faulty macro flags alone
# ============================================================================

# Verilator leaves the kit models' flops unclocked (their clock comes through the
# timing checks, which it drops), so the cells come from Liberty functions instead.
# The clock gate has none there and has its own model.
GATE_LIBERTY        = $(GATE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_BIST_RUN_DIR  ?= $(GATE_BUILD)/bist
GATE_BIST_LIMIT    ?= $(shell python3 -c 'import tomllib; print([goal["max"] for goal in tomllib.load(open("signoff/lualaba.limits.toml", "rb"))["goal"] if goal["figure"] == "bench_max_bist_cycles"][0])')
GATE_FAULT_RUNS    ?= none u_sbuf_0:A u_sbuf_0:B u_sbuf_1:A u_sbuf_1:B u_code_0 u_code_1 u_code_2 u_code_3 \
                      u_state_0 u_state_1 u_state_2
GATE_SHORT_RUNS    ?= u_sbuf_0:B u_code_1 u_state_0
GATE_BIST_SOURCES   = tb/faults/fault_pkg.sv $(wildcard tb/faults/RM_IHPSG13_*.sv) \
                      $(wildcard $(GATE_KIT)/sg13g2_sram/verilog/*_core_behavioral_bm_bist*.v) \
                      $(GATE_BUILD)/verilator/cells.v tb/gate/sg13g2_slgcp_1.sv \
                      $(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                      $(GATE_BUILD)/verilator/netlist.v tb/spi_master.sv tb/faults/lualaba_fault_tb.sv
GATE_VERILATOR      = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ASSIGNIN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                      -DFUNCTIONAL --x-initial unique --x-assign unique -j $(GATE_JOBS) \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(GATE_BUILD)/verilator/cells.v: $(GATE_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# The fault models find their macro by a path that ends in ".u_macro", and their
# flops clock on NBAs, so this copy keeps zero delays.
$(GATE_BUILD)/verilator/netlist.v: $(GATE_NETLIST) scripts/gate/prepare_netlist.py
	mkdir -p $(@D)
	python3 scripts/gate/prepare_netlist.py $(GATE_NETLIST) --output $@ --q-delay-ns 0 --macro-paths

$(GATE_BUILD)/verilator/obj/fault_bench: $(GATE_BIST_SOURCES)
	$(GATE_VERILATOR) --top-module lualaba_fault_tb --Mdir $(@D) -o fault_bench $(GATE_BIST_SOURCES) \
	  > $(GATE_BUILD)/verilator/build.log 2>&1 || { grep -m5 '%Error' $(GATE_BUILD)/verilator/build.log; exit 1; }

bist-netlist: $(GATE_BUILD)/verilator/obj/fault_bench
	@mkdir -p $(GATE_BIST_RUN_DIR); \
	runs="$(GATE_FAULT_RUNS) $(addsuffix +short,$(GATE_SHORT_RUNS))"; \
	for run in $$runs; do echo $$run; done | xargs -P $(GATE_JOBS) -I{} sh -c \
	  'fault={}; name=$$(echo $$fault | tr ":+" "__"); \
	   $< +fault=$${fault%+short} $$(case $$fault in *+short) echo +fault_short;; esac) +period_ns=$(GATE_CORE_PERIOD) \
	   > $(GATE_BIST_RUN_DIR)/run.$$name.log 2>&1'; \
	status=0; \
	for run in $$runs; do \
	  log=$(GATE_BIST_RUN_DIR)/run.$$(echo $$run | tr ":+" "__").log; \
	  verdict=$$(grep -v '^- \|^ *$$' $$log | tail -1); \
	  cycles=$$(sed -n 's/.*bist_done after \([0-9]*\) cycles.*/\1/p' $$log); \
	  result=$$(sed -n 's/.*BIST_RESULT \(0x[0-9a-f]*\).*/\1/p' $$log); \
	  label=$$(echo $$run | sed 's/+short/ short/'); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ -n "$$cycles" ] \
	     && [ "$$cycles" -le $(GATE_BIST_LIMIT) ]; then \
	    echo "BIST NETLIST PASS $$label BIST_RESULT $$result after $$cycles cycles"; \
	  else \
	    reason=$$(grep -h 'BENCH FAIL' $$log | head -1); \
	    [ -n "$$cycles" ] && [ "$$cycles" -gt $(GATE_BIST_LIMIT) ] \
	      && reason="$${reason:+$$reason, }after $$cycles cycles, limit $(GATE_BIST_LIMIT)"; \
	    echo "BIST NETLIST FAIL $$label $${reason:-no verdict}"; \
	    status=1; \
	  fi; \
	done; \
	echo "BIST NETLIST $$([ $$status = 0 ] && echo PASS || echo FAIL) $$(echo $$runs | wc -w) runs, cycle limit $(GATE_BIST_LIMIT)"; \
	exit $$status

# ============================================================================
# Self-test: each check above fails on a bad input
# ============================================================================

GATE_SELFTEST := $(GATE_BUILD)/selftest
GATE_CASES    := scan-cut scan-slow scan-order scan-x xcheck-open xcheck-reset bist-write

# Bad netlists: the irq pad's input left open, and the write strobe of one code
# memory's BIST port tied low, so its march reads what was never written
GATE_OPEN_IRQ_SED   = "/u_pad_irq /s/\.c2p([^)]*)/.c2p(irq_open)/"
GATE_BIST_WRITE_SED = "\%g_code\[2\]\.u_code/u_macro %,\%);% s%\.A_BIST_WEN([^)]*)%.A_BIST_WEN(1'b0)%"

$(GATE_SELFTEST)/inputs.done: $(GATE_NETLIST) scripts/gate/scan_chains.py scripts/gate/netlist.py scripts/gate/bad_inputs.py
	mkdir -p $(GATE_SELFTEST)
	python3 scripts/gate/scan_chains.py $(GATE_NETLIST) --report $(GATE_SELFTEST)/chains.txt \
	  --plusargs $(GATE_SELFTEST)/chains.args > $(GATE_SELFTEST)/chains.log
	python3 scripts/gate/bad_inputs.py $(GATE_SELFTEST)/chains.txt --cut-chain 1 --cut-sed $(GATE_SELFTEST)/cut.sed \
	  --slow-chain 2 --slow-ns 60 --slow-file $(GATE_SELFTEST)/slow.txt
	sed -f $(GATE_SELFTEST)/cut.sed $(GATE_NETLIST) > $(GATE_SELFTEST)/cut.v
	sed -e $(GATE_OPEN_IRQ_SED) $(GATE_NETLIST) > $(GATE_SELFTEST)/open_irq.v
	sed -e $(GATE_BIST_WRITE_SED) $(GATE_NETLIST) > $(GATE_SELFTEST)/bist_write.v
	cmp -s $(GATE_NETLIST) $(GATE_SELFTEST)/cut.v && { echo "cut.sed changed nothing"; exit 1; } || true
	cmp -s $(GATE_NETLIST) $(GATE_SELFTEST)/open_irq.v && { echo "the irq sed changed nothing"; exit 1; } || true
	cmp -s $(GATE_NETLIST) $(GATE_SELFTEST)/bist_write.v && { echo "the BIST write sed changed nothing"; exit 1; } || true
	touch $@

# Cases: the target, its variables and the lines that its failure must print
GATE_TARGET_scan-cut     = scan-flush
GATE_VARS_scan-cut       = GATE_NETLIST=$(GATE_SELFTEST)/cut.v GATE_SCAN_CHAINS=1
GATE_EXPECT_scan-cut     = "SCAN TRACE FAIL chain 1" "SCAN FLUSH FAIL chain 1 delivers no pattern"
GATE_TARGET_scan-slow    = scan-flush
GATE_VARS_scan-slow      = GATE_SLOW_FILE=$(GATE_SELFTEST)/slow.txt GATE_SCAN_CHAINS=2
GATE_EXPECT_scan-slow    = "SCAN FLUSH FAIL chain 2 length [0-9]*. traced"
GATE_TARGET_scan-order   = scan-flush
GATE_VARS_scan-order     = GATE_SCAN_CHAINS=3 GATE_SCAN_ARGS="+corrupt_chain=3 +corrupt_bit=40"
GATE_EXPECT_scan-order   = "SCAN FLUSH FAIL chain 3 pattern bit 40 reads"
GATE_TARGET_scan-x       = scan-flush
GATE_VARS_scan-x         = GATE_SCAN_CHAINS=0 GATE_SCAN_ARGS="+corrupt_chain=0 +corrupt_bit=41 +corrupt_x"
GATE_EXPECT_scan-x       = "SCAN FLUSH FAIL chain 0 scan_out is x at pattern bit 41"
GATE_TARGET_xcheck-open  = xcheck
GATE_VARS_xcheck-open    = GATE_NETLIST=$(GATE_SELFTEST)/open_irq.v
GATE_EXPECT_xcheck-open  = "XCHECK FAIL irq"
GATE_TARGET_xcheck-reset = xcheck
GATE_VARS_xcheck-reset   = GATE_XCHECK_ARGS=+skip_reset
GATE_EXPECT_xcheck-reset = "XCHECK FAIL bist_done"

# The broken memory fails the good run and joins another macro's fault. Its own
# fault run flags it alone and passes the bench, so the lowered cycle limit fails it.
GATE_TARGET_bist-write   = bist-netlist
GATE_VARS_bist-write     = GATE_NETLIST=$(GATE_SELFTEST)/bist_write.v GATE_FAULT_RUNS="none u_code_1 u_code_2" \
                           GATE_SHORT_RUNS= GATE_BIST_LIMIT=10000
GATE_EXPECT_bist-write   = "BIST NETLIST FAIL none BENCH FAIL" "BIST NETLIST FAIL u_code_1 BENCH FAIL" \
                           "BIST NETLIST FAIL u_code_2 after [0-9]* cycles. limit 10000"

# A case passes when its run exits nonzero and prints every expected line
gate-selftest-%: $(GATE_SELFTEST)/inputs.done
	@log=$(GATE_SELFTEST)/$*.log; \
	$(MAKE) --no-print-directory -f $(GATE_TOP_MK) $(GATE_TARGET_$*) GATE_BUILD=$(GATE_SELFTEST)/$* GATE_JOBS=1 \
	  $(GATE_VARS_$*) > $$log 2>&1; \
	status=$$?; \
	verdict="GATE SELFTEST PASS $*"; \
	for expected in $(GATE_EXPECT_$*); do \
	  grep -q "$$expected" $$log || verdict="GATE SELFTEST FAIL $* printed no '$$expected'"; \
	done; \
	[ $$status -ne 0 ] || verdict="GATE SELFTEST FAIL $* exited 0"; \
	echo "$$verdict" > $(GATE_SELFTEST)/$*.verdict; \
	for expected in $(GATE_EXPECT_$*); do grep -m1 "$$expected" $$log | sed 's/^/    /' >> $(GATE_SELFTEST)/$*.verdict; done; \
	case "$$verdict" in *PASS*) ;; *) exit 1;; esac

gate-selftest: $(GATE_SELFTEST)/inputs.done
	@rm -f $(GATE_SELFTEST)/*.verdict; \
	$(MAKE) --no-print-directory -f $(GATE_TOP_MK) -k -j $(GATE_JOBS) $(addprefix gate-selftest-,$(GATE_CASES)) \
	  > $(GATE_SELFTEST)/cases.log 2>&1; \
	status=0; \
	for case in $(GATE_CASES); do \
	  if [ -f $(GATE_SELFTEST)/$$case.verdict ]; then cat $(GATE_SELFTEST)/$$case.verdict; \
	  else echo "GATE SELFTEST FAIL $$case did not run"; fi; \
	  grep -q '^GATE SELFTEST PASS' $(GATE_SELFTEST)/$$case.verdict 2>/dev/null || status=1; \
	done; \
	exit $$status
