# ----------------------------------------------------------------------
# refmodel.mk    reference model tests and predictor vectors
# ----------------------------------------------------------------------

PYTHON      ?= python3
VECTOR_SEED ?= 1
VECTOR_TIME ?= 416
VECTOR_STEP ?= 5
VECTOR_FILE := tests/cases/predict_vectors.hex

# Bytecode stays out of the source tree
REFMODEL_ENV := PYTHONDONTWRITEBYTECODE=1

.PHONY: refmodel-test vectors

refmodel-test: ## reference model unit tests, vector file checks included
	$(REFMODEL_ENV) $(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors: ## regenerate tests/cases/predict_vectors.hex from the reference model
	$(REFMODEL_ENV) $(PYTHON) scripts/gen_vectors.py --seed $(VECTOR_SEED) --time $(VECTOR_TIME) --step $(VECTOR_STEP) --out $(VECTOR_FILE)
