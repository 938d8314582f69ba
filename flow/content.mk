# Content stamps. A target whose prerequisites are $(call content,FILES) is
# remade when a file's content changes, not its date: each stamp holds the
# file's checksum and is rewritten only when that differs, so an unchanged
# file leaves its stamp's date alone.
STAMP_DIR ?= build/stamps
content = $(foreach file,$(1),$(if $(filter /%,$(file)),$(STAMP_DIR)/abs$(file).sum,$(STAMP_DIR)/rel/$(file).sum))

define stamp_recipe
	@mkdir -p $(@D)
	@sum=$$(md5sum < '$<'); if [ ! -f '$@' ] || [ "$$(cat '$@')" != "$$sum" ]; then echo "$$sum" > '$@'; fi
endef

$(STAMP_DIR)/abs/%.sum: /% .stamp_check
	$(stamp_recipe)
$(STAMP_DIR)/rel/%.sum: % .stamp_check
	$(stamp_recipe)

.PHONY: .stamp_check
.stamp_check:
