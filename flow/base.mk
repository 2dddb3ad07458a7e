# Base of release 1.4

.PHONY: base

# SHA-256 of the signed-off base's final DEF
# The level ceiling is patched onto the base as it was signed off, so a flow that did not repeat would patch
# another layout. make base stops unless the final DEF equals the recorded one byte for byte.
BASE_DEF_SHA256 := 4f64e5182ce5762bc204c356652392beb8c412fe9a7c0aa4e8ea1c593295d443

base: $(LAYOUT_DIR)/base.checked $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/base.checked: $(LAYOUT_DIR)/final.odb
	@echo "$(BASE_DEF_SHA256)  $(LAYOUT_DIR)/final.def" | sha256sum --check --status || \
	  { echo "base: the final DEF differs from the signed-off base's"; sha256sum $(LAYOUT_DIR)/final.def; exit 1; }
	@echo "$(BASE_DEF_SHA256)" > $@
	@echo "base: final DEF equal to the signed-off base's, SHA-256 $(BASE_DEF_SHA256)"
