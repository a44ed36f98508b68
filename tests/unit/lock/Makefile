ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lock/unit

.PHONY: all

all:
	@rm -rf $(BUILD) && mkdir -p $(BUILD)
	@LOCK_BUILD=$(BUILD) python3 test_lock.py
