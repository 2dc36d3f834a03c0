# Content stamps

# A stage depends on a stamp of its sources instead of the files themselves. The stamp is
# rewritten only when the sources' content changes, so a new checkout, whose files all carry new
# dates, reruns only the stages whose sources really changed.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha256

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAMP_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* changed"; fi

.PHONY: FORCE
FORCE:
