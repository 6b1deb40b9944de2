# Bunchberry-RDO build: synthesis, layout and hand-off views of each level

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/*/rules.mk

.PHONY: ci
ci:
	bash .ci/run
