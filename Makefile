# Calpe-MPT build

SHELL := /bin/bash
TOP := calpe_mpt
CONFIG := signoff/$(TOP).toml

.PHONY: test signoff-function

# TEST (what CI runs first)
test:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/test

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function
