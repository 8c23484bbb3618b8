# SIMULATION CHECKS
# Each check prints a FAIL line for every miss and ends with a CHECK PASS or CHECK FAIL line, and a check that
# cannot run fails. The RTL checks simulate the whole top with Icarus, the scan flush a netlist with Verilator.
SIM_CHECKS ?= $(ROOT)/build/checks

.PHONY: check-reset-x check-uplink-stages check-slip-latency check-scan-flush sim-checks
.PHONY: check-reset-x-final check-uplink-stages-final check-slip-latency-final
check-reset-x:
	python3 checks/reset_x.py --work $(SIM_CHECKS)/reset_x

check-uplink-stages:
	python3 checks/uplink_stages.py --work $(SIM_CHECKS)/uplink_stages

check-slip-latency:
	python3 checks/slip_latency.py --work $(SIM_CHECKS)/slip_latency

# The final revision, each on its own patched copy of the sources, the slip latency with deferral on
check-reset-x-final:
	python3 checks/reset_x.py --work $(SIM_CHECKS)/reset_x_final --patch eco/final.patch

check-uplink-stages-final:
	python3 checks/uplink_stages.py --work $(SIM_CHECKS)/uplink_stages_final --patch eco/final.patch

check-slip-latency-final:
	python3 checks/slip_latency.py --final --work $(SIM_CHECKS)/slip_latency_final

# The scan flush reads the level's final netlist, or one that it writes from SCAN_ODB. The top's netlist needs its
# partitions' netlists beside it.
SCAN_WORK = $(SIM_CHECKS)/scan_flush_$(LEVEL)
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_INPUT = $(if $(SCAN_ODB),$(SCAN_WORK)/$(LEVEL).v,$(SCAN_NETLIST))
SCAN_PARTITIONS_rxa = $(ROOT)/build/rxa_lane/results/asap7/rxa_lane/$(VARIANT)-eco/6_final.v \
  $(ROOT)/build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.v
SCAN_PARTITIONS ?= $(SCAN_PARTITIONS_$(LEVEL))

check-scan-flush:
	@mkdir -p $(SCAN_WORK)
	@if [ -n "$(SCAN_ODB)" ]; then \
	  rm -f $(SCAN_INPUT); \
	  SCAN_ODB=$(SCAN_ODB) SCAN_VERILOG=$(SCAN_INPUT) openroad -exit -no_splash -threads 1 checks/write_netlist.tcl \
	    > $(SCAN_WORK)/write_netlist.log 2>&1 || { echo "FAIL no netlist from $(SCAN_ODB)"; exit 1; }; \
	fi
	python3 checks/scan_flush.py --work $(SCAN_WORK) $(SCAN_INPUT) $(SCAN_PARTITIONS)

sim-checks: check-reset-x check-uplink-stages check-slip-latency check-scan-flush check-reset-x-final \
  check-uplink-stages-final check-slip-latency-final

# BAD CASES
# Each bad case must run to the end and fail for its own reason, or the check is broken.
.PHONY: test-check-reset-x test-check-uplink-stages test-check-slip-latency test-check-slip-latency-final
.PHONY: test-check-scan-flush test-sim-checks

# $(call expect-fail,NAME,COMMAND,PATTERN OF THE EXPECTED FAIL LINE)
define expect-fail
	@mkdir -p $(SIM_CHECKS)
	@$(2) > $(SIM_CHECKS)/$(1).log 2>&1 || true
	@grep "^FAIL" $(SIM_CHECKS)/$(1).log | head -n 8
	@grep -Eq "$(3)" $(SIM_CHECKS)/$(1).log || { echo "$(1): the check did not fail its bad case"; exit 1; }
endef

test-check-reset-x:
	$(call expect-fail,reset_x_bad,python3 checks/reset_x.py --work $(SIM_CHECKS)/reset_x_bad \
	  --replace tests/cases/reset_x_bad/rxa_axi_slave.sv,^FAIL lte_only: axi_rresp unknown)
	$(call expect-fail,reset_x_gate_bad,python3 checks/reset_x.py --work $(SIM_CHECKS)/reset_x_gate_bad \
	  --patch tests/cases/reset_x_gate_bad/gate_closed_in_reset.patch,^FAIL lte_only: u_lane0.dmd_lte_valid unknown)

test-check-uplink-stages:
	$(call expect-fail,uplink_stages_bad,python3 checks/uplink_stages.py --work $(SIM_CHECKS)/uplink_stages_bad \
	  --patch tests/cases/uplink_stages_bad/three_stages.patch,^FAIL ul_in_data to ul_out_data takes 3 stages)

test-check-slip-latency:
	$(call expect-fail,slip_latency_bad,python3 checks/slip_latency.py --work $(SIM_CHECKS)/slip_latency_bad \
	  --patch tests/cases/slip_latency_bad/lane3_late.patch,^FAIL .*lane input register slip_q in D \+ \[4)

test-check-slip-latency-final:
	$(call expect-fail,slip_latency_final_bad,python3 checks/slip_latency.py --final \
	  --work $(SIM_CHECKS)/slip_latency_final_bad --patch tests/cases/slip_latency_final_bad/point_one_early.patch \
	  ,^FAIL (lte|nr) lane 0 carrier 0: output (35|71) in cycle [0-9]+ .* is no slip point)

test-check-scan-flush:
	$(call expect-fail,scan_flush_bad,python3 checks/scan_flush.py --work $(SIM_CHECKS)/scan_flush_bad \
	  tests/cases/scan_flush_bad/netlist.v,^FAIL chain 1: the pattern never reached scan_out)

test-sim-checks: test-check-reset-x test-check-uplink-stages test-check-slip-latency test-check-slip-latency-final \
  test-check-scan-flush
