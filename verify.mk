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
	sh scripts/engines.sh

unit:
	sh tests/unit/run_ctl.sh
	sh tests/unit/run_stream.sh
	sh tests/unit/run_tap_mbist.sh
	sh tests/unit/run_pool.sh
