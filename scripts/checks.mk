# Own sign-off checks on the final database, run from the repository root

CHECKS_DIR ?= build/checks
CHECKS_FINAL ?= build/flow/results/asap7/iosm/base
CHECKS_ODB ?= $(CHECKS_FINAL)/6_final.odb
CHECKS_NETLIST ?= $(CHECKS_FINAL)/6_final.v
CHECKS_SPEF ?= $(CHECKS_FINAL)/6_final.spef
CHECKS_CHAINS ?= $(CHECKS_FINAL)/scan_chains.json
OPENROAD_PYTHON = openroad -python -no_splash -exit

OWN_CHECKS = scan_shift_sim power_ratio vt_share utilization clock_report sensor_pins

scan_shift_sim_COMMAND = python3 scripts/scan_shift_sim.py $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	--work $(CHECKS_DIR)/scan_shift_sim
power_ratio_COMMAND = python3 scripts/power_ratio.py $(CHECKS_NETLIST) --odb $(CHECKS_ODB) --spef $(CHECKS_SPEF) \
	--work $(CHECKS_DIR)/power_ratio
vt_share_COMMAND = $(OPENROAD_PYTHON) scripts/vt_share.py $(CHECKS_ODB)
utilization_COMMAND = $(OPENROAD_PYTHON) scripts/utilization.py $(CHECKS_ODB)
clock_report_COMMAND = python3 scripts/clock_report.py $(CHECKS_ODB) --spef $(CHECKS_SPEF)
sensor_pins_COMMAND = python3 scripts/sensor_pins.py $(CHECKS_ODB) --spef $(CHECKS_SPEF)

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Every check runs, even after one fails, and the target fails at the end.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# The result is the script's last PASS or FAIL line. A script that stops
# without one, or whose exit status disagrees with it, counts as a failure.
$(addprefix check-,$(OWN_CHECKS)): check-%:
	@mkdir -p $(CHECKS_DIR)
	@$($*_COMMAND) > $(CHECKS_DIR)/$*.log 2>&1; status=$$?; \
	line=$$(grep -E '^$*: (PASS|FAIL)' $(CHECKS_DIR)/$*.log | tail -1); \
	if [ -z "$$line" ]; then \
	  line="$*: FAIL, no result (exit $$status, see $(CHECKS_DIR)/$*.log)"; status=1; \
	elif [ $$status -ne 0 ] && [ "$${line#*: PASS}" != "$$line" ]; then \
	  line="$*: FAIL, exit $$status after a pass line (see $(CHECKS_DIR)/$*.log)"; \
	elif [ "$${line#*: FAIL}" != "$$line" ]; then \
	  status=1; \
	fi; \
	echo "$$line" | tee $(CHECKS_DIR)/$*.txt; \
	test $$status -eq 0
