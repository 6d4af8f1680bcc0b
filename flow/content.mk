# ============================================================================
# content.mk  Rebuilds driven by file content rather than dates
# ============================================================================

BUILD       ?= build
CONTENT_DIR  = $(BUILD)/content
REBUILD_BY  ?= content

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each input has a stamp under CONTENT_DIR holding its hash. The stamp is
# rewritten only when the hash changes. Make reads its date again after the
# recipe, so an input with a new date but the same content starts nothing,
# and an edit with an old date still moves the stamp.
content_stamp = $(CONTENT_DIR)/$(if $(filter /%,$(1)),abs$(1),tree/$(1)).sha

content_update = @mkdir -p $(@D) && sum=$$(sha256sum < $<) && old=$$(cat $@ 2>/dev/null || true) && \
  if [ "$$sum" != "$$old" ]; then \
    if [ -n "$$old" ]; then echo "content changed: $<"; fi; \
    echo "$$sum" > $@.new && mv -f $@.new $@; \
  fi

# Each input gets a rule of its own. A stamp of a stage output carries the
# stage's stem, and one shared pattern rule could not appear twice in the
# chain from a stamp to the next stage's stamps.
define content_rule
$(call content_stamp,$(1)): $(1) FORCE
	$$(content_update)
endef

content_define = $(if $(content_defined.$(1)),,$(eval $(call content_rule,$(1)))$(eval content_defined.$(1) := 1))

# Stamps of the files in 1, or the files themselves with REBUILD_BY=date
content = $(if $(filter date,$(REBUILD_BY)),$(1),$(foreach file,$(1),$(call content_define,$(file))$(call content_stamp,$(file))))

# Stamps and the databases of an outline not named on the command line come
# from pattern rules. Make would delete them at the end of the run as
# intermediate files, and each deleted database would then be built again.
.SECONDARY:
