# Testbench runs in the simulator

BENCH_BUILD = $(BUILD)/bench-simulator
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(r.split()[0].split('=')[1] for r in json.load(open('designs/cmb_top.json'))['bench']['plusargs']))")

.PHONY: bench-simulator

# Run every bench case in the four-state simulator, one after another.
bench-simulator:
	@mkdir -p $(BENCH_BUILD)
	@$(PYTHON) -c "import json; d = json.load(open('designs/cmb_top.json')); print('\n'.join(d['files'] + d['bench']['files'] + ['sim/fakeram_256x128.sv', 'sim/fakeram7_256x32.sv', '$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v']))" > $(BENCH_BUILD)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  echo "bench-simulator: $$run"; \
	  if $(POPPY) sim -f $(BENCH_BUILD)/files.f --top cmb_tb --seed 1 --threads 2 +test=$$run +period_ns=1 > $(BENCH_BUILD)/$$run.log 2>&1 \
	     && [ "$$(tail -n 1 $(BENCH_BUILD)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "bench-simulator: $$run passed"; \
	  else \
	    echo "bench-simulator: $$run FAILED, see $(BENCH_BUILD)/$$run.log"; status=1; \
	  fi; \
	done; exit $$status

# Workload runs at other partition queue depths

BENCH_DEPTHS ?= 2 4
BENCH_DEPTH_RATE_PCT ?= 100
BENCH_DEPTH_LATENCY_CYCLES ?= 12
BENCH_DEPTH_BUILD = $(BUILD)/bench-depth

.PHONY: bench-depth

# Run the workload case once for each depth in BENCH_DEPTHS.
bench-depth: $(addprefix bench-depth-,$(BENCH_DEPTHS))

# The released RTL is not touched. Each depth runs on a copy of cmb_bank.sv that differs only in the
# QUEUE_DEPTH default, because the bench may not override parameters.
bench-depth-%:
# check the inputs
	@[[ "$*" =~ ^[1-9][0-9]*$$ ]] || { echo "bench-depth: depth '$*' is not a positive integer"; exit 1; }
	@[[ "$(BENCH_DEPTH_RATE_PCT)" =~ ^[0-9]+$$ && "$(BENCH_DEPTH_LATENCY_CYCLES)" =~ ^[0-9]+$$ ]] || { echo "bench-depth: thresholds must be integers"; exit 1; }

# copy cmb_bank with the new depth
	@echo "bench-depth: QUEUE_DEPTH $*, copying cmb_bank.sv to $(BENCH_DEPTH_BUILD)/$*/rtl/bank"
	@rm -rf $(BENCH_DEPTH_BUILD)/$*
	@mkdir -p $(BENCH_DEPTH_BUILD)/$*/rtl/bank
	@$(PYTHON) -c "import re, sys; text = open('rtl/bank/cmb_bank.sv').read(); text, count = re.subn(r'(?m)^(\s*parameter\s+(?:int\s+)?QUEUE_DEPTH\s*=\s*)\d+\b', r'\g<1>$*', text); count == 1 or sys.exit('bench-depth: QUEUE_DEPTH default found %d times in rtl/bank/cmb_bank.sv, expected once' % count); open('$(BENCH_DEPTH_BUILD)/$*/rtl/bank/cmb_bank.sv', 'w').write(text)"
	@changed=$$(diff rtl/bank/cmb_bank.sv $(BENCH_DEPTH_BUILD)/$*/rtl/bank/cmb_bank.sv | grep -c '^>'); \
	[ "$$changed" -le 1 ] || { echo "bench-depth: the copy differs in $$changed lines, expected at most one"; exit 1; }
	@grep -qE '^\s*parameter\s+(int\s+)?QUEUE_DEPTH\s*=\s*$*\b' $(BENCH_DEPTH_BUILD)/$*/rtl/bank/cmb_bank.sv || { echo "bench-depth: the copy does not set QUEUE_DEPTH $*"; exit 1; }

# list the files with the copy in place
	@$(PYTHON) -c "import json, sys; d = json.load(open('designs/cmb_top.json')); files = d['files'] + d['bench']['files'] + ['sim/fakeram_256x128.sv', 'sim/fakeram7_256x32.sv', '$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v']; files.count('rtl/bank/cmb_bank.sv') == 1 or sys.exit('bench-depth: rtl/bank/cmb_bank.sv not listed once in designs/cmb_top.json'); print('\n'.join('$(BENCH_DEPTH_BUILD)/$*/rtl/bank/cmb_bank.sv' if f == 'rtl/bank/cmb_bank.sv' else f for f in files))" > $(BENCH_DEPTH_BUILD)/$*/files.f

# run the workload case
	@echo "bench-depth: QUEUE_DEPTH $*, running the workload case"
	@start=$$(date +%s); \
	$(POPPY) sim -f $(BENCH_DEPTH_BUILD)/$*/files.f --top cmb_tb --seed 1 --threads 2 +test=workload +period_ns=1 > $(BENCH_DEPTH_BUILD)/$*/workload.log 2>&1; \
	echo $$? > $(BENCH_DEPTH_BUILD)/$*/exit_status; \
	echo "bench-depth: QUEUE_DEPTH $*, simulator exit status $$(cat $(BENCH_DEPTH_BUILD)/$*/exit_status) after $$(( $$(date +%s) - start )) s"

# check the log and the figures
	@log=$(BENCH_DEPTH_BUILD)/$*/workload.log; \
	status=0; \
	rate=$$(sed -n 's/^FIGURE port_rate_pct \([0-9][0-9]*\)$$/\1/p' $$log); \
	latency=$$(sed -n 's/^FIGURE read_latency_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	echo "bench-depth: QUEUE_DEPTH $*, port_rate_pct $${rate:-missing}, read_latency_cycles $${latency:-missing}"; \
	if [ "$$(cat $(BENCH_DEPTH_BUILD)/$*/exit_status)" != 0 ]; then echo "bench-depth: QUEUE_DEPTH $*, the simulator failed"; status=1; fi; \
	if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then echo "bench-depth: QUEUE_DEPTH $*, the last line is not BENCH PASS"; status=1; fi; \
	if [ "$$(echo "$$rate" | grep -c .)" != 1 ]; then echo "bench-depth: QUEUE_DEPTH $*, expected one port_rate_pct line"; status=1; \
	elif [ "$$rate" -lt $(BENCH_DEPTH_RATE_PCT) ]; then echo "bench-depth: QUEUE_DEPTH $*, port_rate_pct $$rate below $(BENCH_DEPTH_RATE_PCT)"; status=1; fi; \
	if [ "$$(echo "$$latency" | grep -c .)" != 1 ]; then echo "bench-depth: QUEUE_DEPTH $*, expected one read_latency_cycles line"; status=1; \
	elif [ "$$latency" -gt $(BENCH_DEPTH_LATENCY_CYCLES) ]; then echo "bench-depth: QUEUE_DEPTH $*, read_latency_cycles $$latency above $(BENCH_DEPTH_LATENCY_CYCLES)"; status=1; fi; \
	if [ $$status = 0 ]; then echo "bench-depth: QUEUE_DEPTH $* passed"; else echo "bench-depth: QUEUE_DEPTH $* FAILED, see $$log"; fi; \
	exit $$status
