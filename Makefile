# BCW search board: build, test and full-size runs

SHELL := /bin/bash
export TMPDIR ?= /tmp
ROWS ?= 208
SEED ?= 1
SEEDS ?= 1 2 3 4
BUILD := build

.PHONY: all test refmodel refmodel-test cases lint unit link-test board-test core-test core-test-8 group-smoke netlist-test \
        top-test icarus-test signoff-selftest carry-trim-test synth pack crossings check-constraints mutants pnr release model model-full clean

all: test

# bit-exact model and its unit tests
refmodel:
	$(MAKE) -C model

refmodel-test: refmodel
	$(BUILD)/model/test_model
	$(BUILD)/model/test_carried_centre

# regenerate the committed short cases and their expected results
cases: refmodel
	python3 tools/gen_cases.py --out tests/cases

# lint the whole RTL with the simulation models of the I/O primitives
lint:
	tools/lint.sh

unit: refmodel
	tb/unit/run.sh

link-test:
	tb/link_rx/run.sh

board-test:
	tb/board/run.sh

core-test: refmodel
	tb/core/run.sh

# the synthesized width, against the model at 8 bits
core-test-8: refmodel
	SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh

# refinement group alone, both lists and both sample widths, outside CI
group-smoke:
	tb/group_smoke/adder_equiv.sh
	tb/group_smoke/run.sh --seed $(SEED)

# the synthesized core and the synthesized top level against the model, outside CI
netlist-test:
	tb/netlist/core.sh
	tb/netlist/run.sh crossfade_ra

top-test: refmodel
	python3 tools/known_miss.py latency-500us -- tb/top/run.sh ci

icarus-test:
	tb/icarus/run.sh

synth:
	ROWS=$(ROWS) flow/synth.sh

# carry chain rewrite for placement, proved on small chains
carry-trim-test:
	tb/carry_trim/run.sh

pack: synth
	flow/pack.sh

# every clock crossing and reset assertion of the synthesized design
crossings: synth
	ROWS=$(ROWS) flow/crossings.sh

check-constraints:
	python3 tools/check_constraints.py constraints/bcw_top.lpf

# planted faults: each must be caught by the checks named in its row
mutants:
	python3 tools/mutants.py run tests/mutants.tsv

signoff-selftest:
	python3 tools/signoff_selftest.py

# Synthesis and packing take longest, so they are listed first and start
# first under make -j.
test: pack crossings lint signoff-selftest carry-trim-test refmodel-test unit link-test board-test core-test core-test-8 top-test icarus-test \
      check-constraints mutants

# full-size runs, outside CI
pnr: synth
	flow/pnr.sh $(SEED)

release:
	flow/release.sh $(SEEDS)

# protocol models, outside CI
model:
	$(MAKE) -C proto

# the ownership model with every part at once, about 45 minutes on four threads
model-full:
	$(MAKE) -C proto ownership-full

clean:
	rm -rf $(BUILD)/*
