# Pyramidpeak-TOK
PYTHON ?= python3
IVERILOG ?= iverilog

.PHONY: test model unit lock

test: lock model unit

model:
	$(PYTHON) model/run_tests.py

unit:
	bash tests/unit/run.sh

lock:
	signoff lock
