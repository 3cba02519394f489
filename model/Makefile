HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300

.PHONY: model clean

model:
	BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) bash $(HERE)check_models.sh

clean:
	rm -rf $(BUILD)
