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
	  if poppy sim -f $(BENCH_BUILD)/files.f --top cmb_tb --seed 1 --threads 2 +test=$$run +period_ns=1 > $(BENCH_BUILD)/$$run.log 2>&1 \
	     && [ "$$(tail -n 1 $(BENCH_BUILD)/$$run.log)" = "BENCH PASS" ]; then \
	    echo "bench-simulator: $$run passed"; \
	  else \
	    echo "bench-simulator: $$run FAILED, see $(BENCH_BUILD)/$$run.log"; status=1; \
	  fi; \
	done; exit $$status
