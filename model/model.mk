MODEL_THREADS ?= 4
MODEL_OUT ?= build/model

.PHONY: model model-counterexamples model-tools

model:
	python3 model/run_models.py --threads $(MODEL_THREADS) --out $(MODEL_OUT) passing

# One thread keeps each counterexample the shortest one and the same from run to run.
model-counterexamples:
	python3 model/run_models.py --threads 1 --jobs $(MODEL_THREADS) --out $(MODEL_OUT) counterexamples

model-tools:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
