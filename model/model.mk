.PHONY: vectors vectors-check model-test

vectors:
	python3 model/gen_vectors.py
	python3 tests/bench/make_retune.py

vectors-check:
	python3 model/mbc_model.py check tests/cases/main tests/cases/reload tests/cases/short

model-test:
	if python3 -c "import pytest" 2>/dev/null; then python3 -m pytest -q model/test_model.py; else python3 model/test_model.py; fi
