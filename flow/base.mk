# Base layout of release 1.4

.PHONY: base

# Commit whose own flow built the signed-off base, and the SHA-256 of its final DEF
BASE_COMMIT := aed3525
BASE_DEF_SHA256 := 4f64e5182ce5762bc204c356652392beb8c412fe9a7c0aa4e8ea1c593295d443
BASE_DIR := $(BUILD)/base

$(BASE_DIR)/base.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(BASE_COMMIT) $(BASE_DEF_SHA256)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Rebuild the base from its commit's files by that commit's flow, and check the DEF
# The patch is made on the base as it was signed off, so a flow that did not repeat would patch another
# layout. The rebuild stops unless its final DEF equals the recorded one byte for byte.
base: $(BASE_DIR)/final.odb
$(BASE_DIR)/final.odb: $(BASE_DIR)/base.sha
	@echo "base: rebuilding the layout of commit $(BASE_COMMIT) by its own flow"
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR)/source final > $(BASE_DIR)/build.log 2>&1 || { tail -30 $(BASE_DIR)/build.log; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BASE_DIR)/source/build/$(DESIGN_TOP)/final.def" | sha256sum --check --status || \
	  { echo "base: the rebuilt final DEF differs from the base's"; \
	    sha256sum $(BASE_DIR)/source/build/$(DESIGN_TOP)/final.def; exit 1; }
	for file in final.def final.v final.spef final.log; do \
	  cp $(BASE_DIR)/source/build/$(DESIGN_TOP)/$$file $(BASE_DIR)/$$file; done
	cp $(BASE_DIR)/source/build/$(DESIGN_TOP)/final.odb $@
	@echo "base: final DEF of commit $(BASE_COMMIT) rebuilt, SHA-256 $(BASE_DEF_SHA256)"
