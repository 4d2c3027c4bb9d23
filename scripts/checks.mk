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

# Release 1.2 list, with the limits on its command lines. Releases 1.0
# and 1.1 keep the list above and the scripts' own defaults.
R12_CHECKS = scan_shift_sim power_ratio vt_share utilization clock_report sensor_pins \
	placed_cells hold_buffers spare_cells

R12_scan_shift_sim_COMMAND = $(scan_shift_sim_COMMAND) --max-spread 1
R12_power_ratio_COMMAND = $(power_ratio_COMMAND)
R12_vt_share_COMMAND = $(vt_share_COMMAND)
R12_utilization_COMMAND = $(utilization_COMMAND)
R12_clock_report_COMMAND = $(clock_report_COMMAND) --max-skew core_clk:SS:60
R12_sensor_pins_COMMAND = $(sensor_pins_COMMAND)
R12_placed_cells_COMMAND = $(OPENROAD_PYTHON) scripts/cell_classes.py $(CHECKS_ODB) --max-cells 50000
R12_hold_buffers_COMMAND = $(OPENROAD_PYTHON) scripts/cell_classes.py $(CHECKS_ODB) --max-hold-buffers 2500
R12_spare_cells_COMMAND = $(OPENROAD_PYTHON) scripts/cell_classes.py $(CHECKS_ODB) --spare-percent 0.8:1.5

# check-NAME runs $(CHECKS_COMMANDS)NAME_COMMAND, so the prefix is empty
# for the list of releases 1.0 and 1.1 and R12_ for release 1.2.
CHECKS_COMMANDS ?=
ALL_CHECKS = $(sort $(OWN_CHECKS) $(R12_CHECKS))

.PHONY: own-checks own-checks-r12 $(addprefix check-,$(ALL_CHECKS))

# Every check runs, even after one fails, and the target fails at the end.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

own-checks-r12:
	@failed=0; \
	for check in $(R12_CHECKS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk check-$$check CHECKS_COMMANDS=R12_ || failed=$$((failed + 1)); \
	done; \
	echo "own checks of release 1.2: $$failed of $(words $(R12_CHECKS)) failed"; \
	test $$failed -eq 0

comma = ,

# The result is the script's last PASS or FAIL line. A script that stops
# without one, or whose exit status disagrees with it, counts as a failure,
# and so does a check with no command in the list that CHECKS_COMMANDS picks.
$(addprefix check-,$(ALL_CHECKS)): check-%:
	@mkdir -p $(CHECKS_DIR)
	@$(or $($(CHECKS_COMMANDS)$*_COMMAND),echo "$*: FAIL$(comma) no $(CHECKS_COMMANDS)$*_COMMAND") > $(CHECKS_DIR)/$*.log 2>&1; status=$$?; \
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
