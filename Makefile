# top-level targets; each area keeps its rules in its own fragment
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test model cases signoff
all: test

-include ref/ref.mk
-include model/model.mk
-include tb/tb.mk
-include flow/common/common.mk
-include flow/bank/bank.mk
-include flow/top/top.mk
