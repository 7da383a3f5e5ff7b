# ============================================================================
# stamps.mk : content stamps of flow stages
# ============================================================================

# A stamp holds the hash of every file a stage reads and one line of its
# settings, $(1). It is made again on every run but rewritten only when that
# content differs, so the stage behind it is redone on a change of content
# and never on a change of date alone.
define stamp_write
	@mkdir -p $(@D)
	@sha256sum $(filter-out stamp-inputs,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Under make -n or -q the stamp is compared and never written, so a dry run
# lists only the stages whose inputs differ and leaves the next run as it
# was. A database that an earlier stage has still to write counts as changed.
stamp_dry_run   = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp_unchanged = $(shell { sha256sum $(filter-out stamp-inputs,$^) 2>/dev/null; echo '$(1)'; } | cmp -s - $@ && echo yes)

define stamp_compare
	$(if $(stamp_unchanged),+@:,@echo "$(notdir $@): inputs changed")
endef

content_stamp = $(if $(stamp_dry_run),$(stamp_compare),$(stamp_write))

.PHONY: stamp-inputs
