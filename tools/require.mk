# ============================================================================
# require.mk
# Presence of the installed tools that the flow calls
# ============================================================================

REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: require
require:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
