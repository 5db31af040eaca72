# Content gates. A rule that depends on DIR/NAME.sha256 runs again when the
# content of the gate's files or its settings change, whatever their dates,
# as the layout stages do:
#   $(eval $(call gate,DIR,NAME,FILES,SETTINGS))
#   target: DIR/NAME.sha256

define gate
$(1)/$(2).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@python3 flow/hash_inputs.py $$@ '$(4)' $$(filter-out FORCE,$$^)
endef

.PHONY: FORCE
FORCE:
