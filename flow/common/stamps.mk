# ============================================================================
# stamps.mk : content stamps of flow stages
# ============================================================================

# A stamp holds the hash of every file a stage reads, the layout thread count
# and one line of its settings, $(1). It is made again on every run but
# rewritten only when that content differs, so the stage behind it is redone
# on a change of content and never on a change of date alone.
stamp_settings = $(strip FLOW_THREADS=$(FLOW_THREADS) $(1))

# Paths are kept relative to the build folder and the checkout, so a build
# kept in one place serves a checkout made anywhere
stamp_paths = -e 's|$(abspath $(BUILD))/|<build>/|g' -e 's|  $(BUILD)/|  <build>/|' -e 's|$(ROOT)/||g'

define stamp_write
	@mkdir -p $(@D)
	@sha256sum $(filter-out stamp-inputs,$^) > $@.new
	@echo '$(stamp_settings)' >> $@.new
	@sed -i $(stamp_paths) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Under make -n or -q the stamp is compared and never written, so a dry run
# lists only the stages whose inputs differ and leaves the next run as it
# was. A database that an earlier stage has still to write counts as changed.
stamp_dry_run   = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp_unchanged = $(shell { sha256sum $(filter-out stamp-inputs,$^) 2>/dev/null; echo '$(stamp_settings)'; } \
                    | sed $(stamp_paths) | cmp -s - $@ && echo yes)

define stamp_compare
	$(if $(stamp_unchanged),+@:,@echo "$(notdir $@): inputs changed")
endef

content_stamp = $(if $(stamp_dry_run),$(stamp_compare),$(stamp_write))

.PHONY: stamp-inputs

# ----------------------------------------------------------------------------
# Stamps of an existing build
# ----------------------------------------------------------------------------

# Stages are listed as output:stamp. stage_paths puts the outputs of the
# stages $(1) in the folder $(2) and their stamps in $(3).
stage_paths  = $(foreach stage,$(1),$(2)/$(firstword $(subst :, ,$(stage))):$(3)/$(lastword $(subst :, ,$(stage))).sha)
stage_output = $(firstword $(subst :, ,$(1)))
stage_stamp  = $(lastword $(subst :, ,$(1)))

# The stages of a chain up to the first without output, and those of a list
# that have one
stages_built   = $(if $(1),$(if $(wildcard $(call stage_output,$(firstword $(1)))), \
                   $(firstword $(1)) $(call stages_built,$(wordlist 2,$(words $(1)),$(1)))))
stages_present = $(foreach stage,$(1),$(if $(wildcard $(call stage_output,$(stage))),$(stage)))

stamp_hashes = sed -n 's/^\([0-9a-f]\{64\}\)  .*/\1/p'

# A build is taken as it stands. The stamps of the stages $(1) are written
# from today's inputs by a make that holds the outputs $(2) old, and each
# gets the date of its output. A stage is left to be redone when its former
# stamp lists other hashes or is newer than its output, and one without a
# former stamp when its output is older than a file of the build. The
# checkout's dates are never compared, because a fresh checkout is newer
# than any build. The outputs $(3) get a copy of their stamp beside them,
# as their stage gives them.
define stamp_adopt
	@for stage in $(1); do \
	  stamp=$${stage#*:}; [ ! -e $$stamp ] || cp -p $$stamp $$stamp.former || exit 1; \
	done
	@$(MAKE) --no-print-directory $(addprefix -o ,$(2)) $(foreach stage,$(1),$(call stage_stamp,$(stage)))
	@for stage in $(1); do \
	  output=$${stage%%:*}; stamp=$${stage#*:}; stale=; \
	  if [ -e $$stamp.former ]; then \
	    [ $$stamp.former -nt $$output ] && stale="it was due to be redone"; \
	    [ "$$($(stamp_hashes) $$stamp.former | sort)" = "$$($(stamp_hashes) $$stamp | sort)" ] \
	      || stale="its inputs changed since it was built"; \
	    rm $$stamp.former; \
	  else \
	    for input in $$(sed -n 's|^[0-9a-f]\{64\}  <build>/|$(abspath $(BUILD))/|p' $$stamp); do \
	      [ $$input -nt $$output ] && stale="it is older than $$input"; \
	    done; \
	  fi; \
	  if [ -n "$$stale" ]; then \
	    echo "$@: $$output is left to be redone, as $$stale"; \
	  else \
	    touch -r $$output $$stamp && echo "$@: $$output stamped" || exit 1; \
	    case " $(3) " in *" $$output "*) cp -p $$stamp $$output.sha || exit 1;; esac; \
	  fi; \
	done
endef
