# ======================================================================
# Makefile -- builds, checks and hands off the normalizer
# ======================================================================

SHELL   := /bin/bash
CONFIG  := signoff/normalizer.toml
BUILD   := build

.PHONY: all test ci signoff early clean

all: final

# ---------------------------------------------------------------- checks
# CI's test: lock, design rules and the bench on the RTL, then mutants and coverage
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 12 --out $(BUILD)/signoff/test

ci: test flow-ci early

early:
	signoff run $(CONFIG) --early $(CHECK_DB) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------- parts
include model/model.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
