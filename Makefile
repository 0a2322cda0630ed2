# lynton-nic build and test

PYTHON ?= python3
STAGE  := $(PYTHON) flow/run_stage.py
RTL    := flow/rtl.f rtl/**/*.sv
JOBS   ?= 4

.PHONY: ci ci-stages flowcheck lint test unit smoke synth pack pins faults model pnr release clean

ci:
	$(MAKE) -j 4 -O ci-stages
	@echo "ci: all stages passed"

ci-stages: flowcheck lint pins unit smoke synth pack faults

lint:
	bash flow/lint.sh

pins: synth
	$(PYTHON) flow/pin_plan.py constr/lnic.lpf --netlist build/synth/lnic_top.json

unit:
	bash tests/run_unit.sh

smoke:
	bash tests/run_top.sh ci_short

synth:
	@mkdir -p build/synth
	$(STAGE) --name synth --inputs $(RTL) flow/synth.sh flow/ebr_outreg.py flow/ebr_hold.py flow/carry_chains.py flow/clock_buffers.py --outputs build/synth/lnic_top.json --tools yosys -- \
	  bash flow/synth.sh

pack: synth
	$(STAGE) --name pack --inputs build/synth/lnic_top.json constr/lnic.lpf flow/pack.sh --outputs build/pack/pack.log --tools nextpnr-ecp5 -- \
	  bash flow/pack.sh

flowcheck:
	$(PYTHON) flow/check_flow.py constr/lnic.lpf

faults:
	$(PYTHON) flow/faults.py run

model:
	bash model/run.sh link
	bash model/run.sh qm

pnr: synth
	bash flow/pnr.sh 8 3
	bash flow/pnr.sh 7 3

release:
	bash flow/release.sh

clean:
	rm -rf build/*
