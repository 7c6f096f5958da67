# reference model, range analysis and bench variants

.PHONY: model-cases model-check model-test range engines unit

model-cases:
	python3 model/gen_cases.py

model-check:
	python3 model/gen_cases.py --check

model-test:
	python3 model/test_model.py

range:
	python3 model/range.py

engines:
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh scripts/engines.sh

unit:
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tests/unit/run_ctl.sh
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tests/unit/run_stream.sh
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tests/unit/run_tap_mbist.sh
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tests/unit/run_pool.sh
