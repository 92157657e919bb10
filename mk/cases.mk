# REFERENCE MODEL AND CASES
PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
CASE_NAMES := s64_small s32_partial s16_lag3 s64_17rows_lag1 w4096 sao_edges sustained_1080p
CASES_CHECK_DIR ?= build/cases-check

.PHONY: cases cases-check model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/ilf_ref.py --out tests/cases $(CASE_NAMES)

# Regenerates into the build folder and compares with the committed files
cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(MODEL_ENV) $(PYTHON) model/ilf_ref.py --out $(CASES_CHECK_DIR) $(CASE_NAMES)
	for name in $(CASE_NAMES); do diff -rq tests/cases/$$name $(CASES_CHECK_DIR)/$$name || exit 1; done

model-test:
	$(MODEL_ENV) $(PYTHON) model/test_hevc_loopfilter.py
