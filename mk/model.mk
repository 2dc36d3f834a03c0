# Reference and throughput models

MODEL_BUILD := build/model

# Throughput table at 8 and 6 banks
.PHONY: model-py
model-py:
	mkdir -p $(MODEL_BUILD)
	python3 model/throughput.py

# Python candidates against vtep_pkg::candidates
.PHONY: hash-check
hash-check:
	mkdir -p $(MODEL_BUILD)
	python3 model/hash_check.py --work $(MODEL_BUILD)/hash_check
