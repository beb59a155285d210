# The installed tools that the flow calls

INSTALLED_TOOLS := gatesyn laypnr poppy eqcheck signoff verilator openroad klayout tclsh python3

check-tools:
	@status=0; \
	for tool in $(INSTALLED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing: $$tool"; status=1; }; \
	done; exit $$status
