# Simulation commands, included by the top Makefile
# Every run is four-state and exits non-zero on $error, a failed assertion or a fatal.

SIM = poppy sim --timescale 1ns/1ps

# Unit tests, two seeds each
UNIT_TESTS = $(basename $(notdir $(wildcard tests/unit/*.f)))
UNIT_SEEDS ?= 1 2

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))
unit: $(addprefix unit-,$(UNIT_TESTS))

$(addprefix unit-,$(UNIT_TESTS)): unit-%:
	@mkdir -p build/sim/unit
	@for seed in $(UNIT_SEEDS); do \
	  $(SIM) -f tests/unit/$*.f --top $*_tb --seed $$seed > build/sim/unit/$*.$$seed.log 2>&1 \
	    || { tail -20 build/sim/unit/$*.$$seed.log; echo "unit $* seed $$seed: FAIL"; exit 1; }; \
	  echo "unit $* seed $$seed: pass"; \
	done

# Top-level bench, every run of design.json
BENCH_FILES = $(shell python3 scripts/design_files.py rtl bench) $(wildcard models/*.v)
BENCH_RUNS = $(shell python3 scripts/design_files.py runs)

.PHONY: bench
bench:
	@mkdir -p build/sim/bench
	@status=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); \
	  $(SIM) $(BENCH_FILES) --top mslsu_tb $$(echo $$run | tr ',' ' ') +period_ns=1.176 > build/sim/bench/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 build/sim/bench/$$name.log | grep -qx 'BENCH PASS'; then echo "bench $$name: pass"; \
	  else echo "bench $$name: FAIL"; tail -5 build/sim/bench/$$name.log; status=1; fi; \
	done; exit $$status

# Reset simulation of the top: four-state from an unknown start, then random two-state starts of the design
RESET_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_LOGS ?= build/sim/reset

.PHONY: reset-x
reset-x:
	@mkdir -p $(RESET_LOGS)
	@status=0; \
	if $(SIM) $(wildcard models/*.v) $(RTL) tests/reset/reset_x_tb.sv --top reset_x_tb --seed 1 > $(RESET_LOGS)/four_state.log 2>&1; \
	then echo "reset-x four-state: pass"; \
	else grep -m 12 '^ERROR' $(RESET_LOGS)/four_state.log; grep 'reset_x_tb:' $(RESET_LOGS)/four_state.log; echo "reset-x four-state: FAIL"; status=1; fi; \
	for seed in $(RESET_SEEDS); do \
	  if $(SIM) $(wildcard models/*.v) $(RTL) tests/reset/reset_x_tb.sv --top reset_x_tb --seed $$seed --two-state=random:$$seed --two-state-module mslsu \
	    > $(RESET_LOGS)/two_state.$$seed.log 2>&1; \
	  then echo "reset-x two-state seed $$seed: pass"; \
	  else grep -m 12 '^ERROR' $(RESET_LOGS)/two_state.$$seed.log; grep 'reset_x_tb:' $(RESET_LOGS)/two_state.$$seed.log; \
	    echo "reset-x two-state seed $$seed: FAIL"; status=1; fi; \
	done; exit $$status
