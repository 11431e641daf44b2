PYTHON ?= python3

.PHONY: check plan faults oracle

# self-checks and the grant figures of the rotated mapping
check:
	$(PYTHON) ptm_model.py --check

# the architecture's mapping, rule and write offer
plan:
	$(PYTHON) ptm_model.py --mapping plan --offer oldest --verbose

# every injected fault must make the self-checks fail
faults:
	for fault in bank pair address parent_row admit; do \
	  if $(PYTHON) ptm_model.py --check --fault $$fault > /dev/null; then echo "fault $$fault passed"; exit 1; fi; \
	done

# searches every grant sequence at each tile-row switch of the architecture's mapping
oracle:
	$(PYTHON) ptm_model.py --oracle --mapping plan --offer oldest --phases 4

# murphi models

OUT ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

# $(1) name, $(2) model, $(3) sed script on its constants, $(4) pass or the expected error text
define run_model
	@mkdir -p $(OUT)
	sed -e '$(3)' $(2) > $(OUT)/$(1).m
	@if [ -n '$(3)' ] && cmp -s $(2) $(OUT)/$(1).m; then echo "$(1): FAIL, constants unchanged"; exit 1; fi
	rumur --quiet --threads $(THREADS) --pack-state off $(OUT)/$(1).m -o $(OUT)/$(1).c
	cc -O2 -mcx16 -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
	@start=$$(date +%s); timeout $(LIMIT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1; rc=$$?; end=$$(date +%s); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states/p' $(OUT)/$(1).log); \
	if [ $$rc -eq 124 ]; then echo "$(1): FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	if [ '$(4)' = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(OUT)/$(1).log; then \
	    echo "$(1): pass, $$states in $$((end - start)) s"; \
	  else \
	    echo "$(1): FAIL, see $(OUT)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$rc -ne 0 ] && grep -q '$(4)' $(OUT)/$(1).log; then \
	  echo "$(1): fails as expected ($(4)) after $$states"; \
	else \
	  echo "$(1): FAIL, expected '$(4)', see $(OUT)/$(1).log"; exit 1; \
	fi
endef

.PHONY: all band stall counterexamples

all: band stall

band:
	$(call run_model,band,band.m,,pass)

stall:
	$(call run_model,stall,stall.m,,pass)
	$(call run_model,stall_eco_a,stall.m,s/ECO_A: false;/ECO_A: true;/;s/CHECK_WRITER: false;/CHECK_WRITER: true;/,pass)

# every rule switched back to the faulty form must fail
counterexamples:
	$(call run_model,band_error_counts_as_last,band.m,s/ERROR_COUNTS_AS_LAST: true;/ERROR_COUNTS_AS_LAST: false;/,frame start completes)
	$(call run_model,band_cut_frame_error,band.m,s/CUT_FRAME_ERROR: true;/CUT_FRAME_ERROR: false;/,deadlock)
	$(call run_model,band_hold_after_last,band.m,s/HOLD_AFTER_LAST: true;/HOLD_AFTER_LAST: false;/,next frame answered from the old one)
	$(call run_model,band_wait_for_readers,band.m,s/WAIT_FOR_READERS: true;/WAIT_FOR_READERS: false;/,row overwritten after admission)
	$(call run_model,band_start_waits_for_windows,band.m,s/START_WAITS_FOR_WINDOWS: true;/START_WAITS_FOR_WINDOWS: false;/,row overwritten after admission)
	$(call run_model,stall_base_writer,stall.m,s/CHECK_WRITER: false;/CHECK_WRITER: true;/,write path starved)
	$(call run_model,stall_hold_whole_port,stall.m,s/HOLD_WHOLE_PORT: true;/HOLD_WHOLE_PORT: false;/,row granted out of order)
