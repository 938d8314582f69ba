# Content stamps. A target whose prerequisites are $(call content,FILES) is
# remade when a file's content changes, not its date: each stamp holds the
# file's checksum and is rewritten only when that differs, so an unchanged
# file leaves its stamp's date alone. The stamp also keeps the file's size
# and date: while those match, the file is not read again, since the
# databases come to several GB a level.
STAMP_DIR ?= build/stamps
content = $(foreach file,$(1),$(if $(filter /%,$(file)),$(STAMP_DIR)/abs$(file).sum,$(STAMP_DIR)/rel/$(file).sum))

define stamp_recipe
	@mkdir -p $(@D)
	@meta=$$(stat -L -c '%s %.9Y' '$<'); \
	if [ -f '$@' ] && [ "$$(sed -n 2p '$@')" = "$$meta" ]; then exit 0; fi; \
	sum=$$(md5sum < '$<'); \
	if [ -f '$@' ] && [ "$$(sed -n 1p '$@')" = "$$sum" ]; then \
	  kept=$$(stat -c '%.9Y' '$@'); printf '%s\n%s\n' "$$sum" "$$meta" > '$@'; touch -d "@$$kept" '$@'; \
	else \
	  printf '%s\n%s\n' "$$sum" "$$meta" > '$@'; \
	fi
endef

$(STAMP_DIR)/abs/%.sum: /% .stamp_check
	$(stamp_recipe)
$(STAMP_DIR)/rel/%.sum: % .stamp_check
	$(stamp_recipe)

.PHONY: .stamp_check
.stamp_check:
