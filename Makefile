# IOSM build, from the repository root

SIGNOFF = signoff run signoff/iosm.toml
PLACED = build/flow/results/asap7/iosm/base/ci_placed.odb

.PHONY: all ci function early cases xprop model

all: place check-floorplan

include flow/flow.mk

# testbench, coverage and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# constraints and taps of both modes on the placed database
early: $(PLACED)
	$(SIGNOFF) --early $(PLACED) -j 8 --out build/signoff/early

$(PLACED):
	$(MAKE) -f Makefile ci-flow

# four-state run of the top after reset
xprop:
	tests/xprop/run.sh build/xprop

# bench case files from the reference model
cases:
	python3 model/gen_cases.py

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

# landing checks, all run, with a count at the end
ci:
	scripts/ci.sh
