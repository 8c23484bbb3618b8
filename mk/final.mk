# FINAL REVISION
# The final revision's changes to the RTL, the models and the benches are one patch, eco/final.patch, which make
# applies to a copy of the sources under build/final/sources. To change the final revision, edit a patched copy
# and write the patch again with tools/write_final_patch.sh. The base's files stay as they are, so that make
# still rebuilds the base. Only files whose content changed are rewritten, so a new copy restarts nothing.
FINAL_PATCH = $(ROOT)/eco/final.patch
FINAL_SOURCES = $(ROOT)/build/final/sources

.PHONY: final-sources
# Each call patches a folder of its own, since benches and flows of the final may call it side by side.
final-sources:
	@mkdir -p $(FINAL_SOURCES)
	@new=$$(mktemp -d $(FINAL_SOURCES).new.XXXXXX) && \
	  cp -r rtl model tb $$new/ && \
	  patch -p1 -s -d $$new < $(FINAL_PATCH) && \
	  rsync -r --checksum --delete $$new/ $(FINAL_SOURCES)/ && \
	  rm -rf $$new
	@echo "final sources in $(FINAL_SOURCES)"

# The final's benches, as the sign-off runs them, on the patched copy.
.PHONY: final-bench
final-bench: final-sources
	signoff run signoff/$(LEVEL)_final.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(LEVEL)_final.bench
