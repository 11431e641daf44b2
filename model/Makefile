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
