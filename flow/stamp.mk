# Stage stamps

.DELETE_ON_ERROR:
.PHONY: FORCE

# A stage runs again only when the content of its inputs, or its settings,
# change: its stamp holds their hash and is rewritten only when that differs
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Versions of the open tools that draw the pictures and merge the GDS, read
# only by the stamps that use them
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION = $(shell klayout -v 2>/dev/null)
