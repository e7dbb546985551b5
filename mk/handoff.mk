# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_LEVELS := merge_join:$(TOP_BUILD) join_cluster:$(CLUSTER_BUILD)

# Copy every view into one folder, with a checksum list
# cp stops the target on any view that the build did not write.
.PHONY: handoff
handoff: top-gds top-views cluster-gds cluster-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
	  name=$${level%%:*}; build=$${level#*:}; \
	  echo "handoff: $$name from $$build"; \
	  cp $$build/final.gds $(HANDOFF)/$$name.gds || exit 1; \
	  cp $$build/final.v $(HANDOFF)/$$name.v || exit 1; \
	  cp $$build/final.spef $(HANDOFF)/$$name.spef || exit 1; \
	  cp $$build/views/$$name.lef $(HANDOFF)/$$name.lef || exit 1; \
	  for view in slow typical fast; do \
	    cp $$build/views/$${name}_$$view.lib $(HANDOFF)/ || exit 1; \
	  done; \
	  for mode in func shift; do \
	    cp flow/constraints/$$name.$$mode.sdc $(HANDOFF)/ || exit 1; \
	  done; \
	done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: wrote $$(ls $(HANDOFF) | wc -l) files to $(HANDOFF)"
