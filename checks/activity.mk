# register activity per RTL register vector
ACTIVITY = $(CHECKS)/activity
ACTIVITY_RUN = workload
ACTIVITY_CLOCK_GATE = ICGx2_ASAP7_75t_L
ACTIVITY_OUTPUTS = $(ACTIVITY)/$(DESIGN)_registers.v $(ACTIVITY)/vectors.json $(ACTIVITY)/register_activity_tb.sv

.PHONY: register-activity register-activity-fails

# The synthesis tool writes its elaborated RTL with the holds folded into each register's next value, so the
# enables come from Yosys, whose flop cells carry an enable pin.
$(ACTIVITY_OUTPUTS) &: $(RTL_FILES) checks/activity_netlist.py
	@mkdir -p $(ACTIVITY)
	@ACTIVITY_TOP=$(DESIGN) ACTIVITY_FILES="$(RTL_FILES)" ACTIVITY_LIBS="$(SLOW_LIBS)" ACTIVITY_DIR=$(ACTIVITY) \
	  ACTIVITY_CLOCK_GATE=$(ACTIVITY_CLOCK_GATE) yosys -q -l $(ACTIVITY)/netlist.log -y checks/activity_netlist.py \
	  > $(ACTIVITY)/netlist.txt 2>&1 \
	  || { grep FAIL $(ACTIVITY)/netlist.txt; echo "FAIL register_activity: no register netlist, see $(ACTIVITY)/netlist.log"; exit 1; }
	@cat $(ACTIVITY)/netlist.txt

# The window comes from a run without counting, and the counting run must print the same marks.
activity_simulation = printf '%s\n' $(ACTIVITY)/$(DESIGN)_registers.v $(RTL_MODELS) $(CHECK_TB)/sge_tb.sv \
	  $(ACTIVITY)/register_activity_tb.sv > $(ACTIVITY)/files.f && \
	$(call simulate_on,$(ACTIVITY)/files.f,register_activity_tb,1,$(CHECK_THREADS)) +test=$(ACTIVITY_RUN) \
	  $(CHECK_CASES) +period_ns=$(BENCH_PERIOD_NS)

$(ACTIVITY)/marks.log: $(ACTIVITY_OUTPUTS) $(CHECK_TB)/sge_tb.sv
	@$(activity_simulation) > $@.part 2>&1 || { echo "FAIL register_activity: the marks run failed, see $@.part"; exit 1; }
	@mv $@.part $@

$(ACTIVITY)/counts.txt: $(ACTIVITY)/marks.log
	@from=$$(sed -n 's/^FIGURE $(ACTIVITY_RUN)_start_ns //p' $<); to=$$(sed -n 's/^FIGURE $(ACTIVITY_RUN)_end_ns //p' $<); \
	  test -n "$$from" -a -n "$$to" || { echo "FAIL register_activity: no window marks in $<"; exit 1; }; \
	  rm -f $@.part; \
	  $(activity_simulation) +activity_from_ns=$$from +activity_to_ns=$$to +activity_counts=$@.part \
	    > $(ACTIVITY)/counts.log 2>&1 \
	  || { echo "FAIL register_activity: the counting run failed, see $(ACTIVITY)/counts.log"; exit 1; }
	@mv $@.part $@

activity_report = $(PYTHON) checks/register_activity.py --vectors $(ACTIVITY)/vectors.json \
	--netlist $(ACTIVITY)/$(DESIGN)_registers.v --log $(ACTIVITY)/counts.log --run $(ACTIVITY_RUN)

register-activity: $(ACTIVITY)/counts.txt checks/register_activity.py
	@$(activity_report) --marks-log $(ACTIVITY)/marks.log --counts $< > $(ACTIVITY)/report.txt; status=$$?; \
	  grep -E '^(FAIL|rising edges|flops in all|flops on free|candidates)' $(ACTIVITY)/report.txt; \
	  echo "report $(ACTIVITY)/report.txt"; exit $$status

# the report must fail on the counts with one vector left out, and on the marks run's log without its marks
BAD_ACTIVITY = $(ACTIVITY)/bad

register-activity-fails: $(ACTIVITY)/counts.txt checks/register_activity.py
	@rm -rf $(BAD_ACTIVITY) && mkdir -p $(BAD_ACTIVITY)
	@$(PYTHON) tests/cases/break_activity.py --counts $< --marks-log $(ACTIVITY)/marks.log \
	  --vector u_scheduler.slot_position --run $(ACTIVITY_RUN) --out $(BAD_ACTIVITY)
	@$(activity_report) --marks-log $(ACTIVITY)/marks.log --counts $(BAD_ACTIVITY)/counts.txt \
	  > $(BAD_ACTIVITY)/missing_vector.txt; test $$? -eq 1
	@sed 's#@BAD@#$(BAD_ACTIVITY)#' tests/cases/activity_missing_vector.expected > $(BAD_ACTIVITY)/missing_vector.expected
	@$(PYTHON) scripts/expect_lines.py $(BAD_ACTIVITY)/missing_vector.txt $(BAD_ACTIVITY)/missing_vector.expected
	@$(activity_report) --marks-log $(BAD_ACTIVITY)/marks.log --counts $< > $(BAD_ACTIVITY)/no_marks.txt; test $$? -eq 1
	@sed 's#@BAD@#$(BAD_ACTIVITY)#' tests/cases/activity_no_marks.expected > $(BAD_ACTIVITY)/no_marks.expected
	@$(PYTHON) scripts/expect_lines.py $(BAD_ACTIVITY)/no_marks.txt $(BAD_ACTIVITY)/no_marks.expected
