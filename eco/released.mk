# The three released databases against the final DEFs of release 1.2.1. Included after
# eco/metal.mk, whose paths it uses.

RELEASED_LIST := signoff/released.md5
RELEASED_DEFS := $(ROUTE_DIR)/final.def $(ECO_DIR)/final.def $(METAL_DIR)/final.def
RELEASED_DATABASES := $(ROUTE_DIR)/final.odb $(ECO_DIR)/final.odb $(METAL_DIR)/final.odb

# Comparison of a list with its files
# The names are compared before the checksums: a list that leaves out a DEF would
# otherwise pass without reading it.
released_compare = names=$$(awk '{ print $$2 }' $(1) | paste -sd' ' -); \
    [ "$$names" = "$(strip $(2))" ] || { echo "$(1) names $$names and not $(strip $(2))"; exit 1; }; \
    md5sum --check --strict $(1)

.PHONY: check-released test-check-released

check-released: $(RELEASED_DATABASES)
	@$(call released_compare,$(RELEASED_LIST),$(RELEASED_DEFS))

# Spoiled copies
# The check must fail on the metal DEF with one byte changed, on the same DEF missing,
# and on a list without it.
RELEASED_BAD := $(BUILD)/released_bad
RELEASED_SPOILED := $(METAL_DIR)/final.def
RELEASED_SPOIL_OFFSET := 1000000
RELEASED_BAD_DEF := $(RELEASED_BAD)/final.def
RELEASED_BAD_DEFS := $(patsubst $(RELEASED_SPOILED),$(RELEASED_BAD_DEF),$(RELEASED_DEFS))

test-check-released: $(RELEASED_DATABASES)
	@rm -rf $(RELEASED_BAD) && mkdir -p $(RELEASED_BAD)
	@cp $(RELEASED_SPOILED) $(RELEASED_BAD_DEF)
	@dd if=$(RELEASED_SPOILED) bs=1 skip=$(RELEASED_SPOIL_OFFSET) count=1 status=none | \
	    LC_ALL=C tr '\000-\377' '\001-\377\000' | \
	    dd of=$(RELEASED_BAD_DEF) bs=1 seek=$(RELEASED_SPOIL_OFFSET) conv=notrunc status=none
	@[ "$$(cmp -l $(RELEASED_SPOILED) $(RELEASED_BAD_DEF) | wc -l)" = 1 ] || \
	    { echo "the copy of $(RELEASED_SPOILED) does not differ in exactly one byte"; exit 1; }
	@sed 's|  $(RELEASED_SPOILED)$$|  $(RELEASED_BAD_DEF)|' $(RELEASED_LIST) > $(RELEASED_BAD)/released.md5
	@if ( $(call released_compare,$(RELEASED_BAD)/released.md5,$(RELEASED_BAD_DEFS)) ) \
	    > $(RELEASED_BAD)/changed.log 2>&1; then \
	    echo "released check passed a DEF with one byte changed"; exit 1; \
	fi
	@[ "$$(grep ': FAILED' $(RELEASED_BAD)/changed.log)" = "$(RELEASED_BAD_DEF): FAILED" ] || \
	    { cat $(RELEASED_BAD)/changed.log; echo "released check failed, but not on the changed byte alone"; exit 1; }
	@echo "changed byte: $(RELEASED_BAD_DEF): FAILED"
	@rm $(RELEASED_BAD_DEF)
	@if ( $(call released_compare,$(RELEASED_BAD)/released.md5,$(RELEASED_BAD_DEFS)) ) \
	    > $(RELEASED_BAD)/missing.log 2>&1; then \
	    echo "released check passed a missing DEF"; exit 1; \
	fi
	@[ "$$(grep ': FAILED' $(RELEASED_BAD)/missing.log)" = "$(RELEASED_BAD_DEF): FAILED open or read" ] || \
	    { cat $(RELEASED_BAD)/missing.log; echo "released check failed, but not on the missing DEF alone"; exit 1; }
	@echo "missing DEF: $(RELEASED_BAD_DEF): FAILED open or read"
	@grep -v '  $(RELEASED_SPOILED)$$' $(RELEASED_LIST) > $(RELEASED_BAD)/short.md5
	@if ( $(call released_compare,$(RELEASED_BAD)/short.md5,$(RELEASED_DEFS)) ) \
	    > $(RELEASED_BAD)/short.log 2>&1; then \
	    echo "released check passed a list without $(RELEASED_SPOILED)"; exit 1; \
	fi
	@grep -q ' names .* and not ' $(RELEASED_BAD)/short.log || \
	    { cat $(RELEASED_BAD)/short.log; echo "released check failed on the short list, but not on its names"; exit 1; }
	@echo "short list: $$(cat $(RELEASED_BAD)/short.log)"
