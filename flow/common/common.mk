FLOW_CORES ?= 4
COMMON_FLOW := flow/common
STAGE_KEY := python3 $(COMMON_FLOW)/stage_key.py
TOOL_VERSIONS = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# orfs_make WORK_HOME, CONFIG: the flow's own makefile on one design
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$(abspath $(1)) NUM_CORES=$(FLOW_CORES)

# keyed_stage NAME, STAGE, CONFIG, INPUTS, OUTPUTS, COMMAND
# A stage runs again only when the content key of its inputs differs from the one
# stored with its outputs, whatever the files' dates.
define keyed_stage
	@set -e; mkdir -p $(dir $(1)); \
	key=$$(STAGE_KEY_EXTRA='$(TOOL_VERSIONS)' $(STAGE_KEY) $(2) $(3) $(4)); \
	if [ "$$(cat $(1) 2>/dev/null)" = "$$key" ] && ls $(5) >/dev/null 2>&1; then \
	  echo "$(notdir $(1)): inputs unchanged, $(2) kept"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  $(6); \
	  echo "$$key" > $(1); \
	  echo "$(notdir $(1)): $(2) done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# design_files JSON: the RTL list of a design description
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# log_faults LOGS: the tools' warnings and errors in the logs; an SDC pattern that
# matches nothing shows here
log_faults = grep -H -E '\[(ERROR|WARNING) [A-Z]+-[0-9]+\]|^Warning:' $(1)
