# RESET INPUTS
# The routed repair of laypnr warns (RSZ-9971) where switching neighbours
# could flip a net ahead of set or reset pins. The fast top's floorplan gives
# each reset a repeater halfway up its run, so its route log must have none.
.PHONY: reset-nets-fast reset-nets-w6 reset-nets-selftest
reset-nets-fast: $(KYTHIRA_SF_FAST_DIR)/5_2_route.odb
	tools/check_reset_nets.sh $(KYTHIRA_SF_FAST_DIR)/5_2_route.log

# The six-way top holds the same repeaters from its first floorplan.
reset-nets-w6: $(KYTHIRA_SF_W6_DIR)/5_2_route.odb
	tools/check_reset_nets.sh $(KYTHIRA_SF_W6_DIR)/5_2_route.log

# The lp top takes the fast top's floorplan and its repeaters.
.PHONY: reset-nets-lp
reset-nets-lp: $(KYTHIRA_SF_LP_DIR)/5_2_route.odb
	tools/check_reset_nets.sh $(KYTHIRA_SF_LP_DIR)/5_2_route.log

# The release 1.1 ECO's warning must fail, and so must a log cut short
# before the repair kept a round. Both come from the excerpts in tools/logs.
RESET_NETS_SELFTEST_DIR ?= build/reset_nets_selftest
reset-nets-selftest:
	rm -rf $(RESET_NETS_SELFTEST_DIR)
	mkdir -p $(RESET_NETS_SELFTEST_DIR)
	sed -n '/^ECO of release 1.1/,/RSZ-9971/p' tools/logs/crosstalk.txt > $(RESET_NETS_SELFTEST_DIR)/flagged.log
	! tools/check_reset_nets.sh $(RESET_NETS_SELFTEST_DIR)/flagged.log > $(RESET_NETS_SELFTEST_DIR)/flagged.check
	grep -q '^FAIL: set or reset nets flagged' $(RESET_NETS_SELFTEST_DIR)/flagged.check
	grep -v 'RCX-0911' $(RESET_NETS_SELFTEST_DIR)/flagged.log | grep -v 'RSZ-9971' > $(RESET_NETS_SELFTEST_DIR)/unfinished.log
	! tools/check_reset_nets.sh $(RESET_NETS_SELFTEST_DIR)/unfinished.log > $(RESET_NETS_SELFTEST_DIR)/unfinished.check
	grep -q 'holds no kept round' $(RESET_NETS_SELFTEST_DIR)/unfinished.check
