# Pin order table of the frozen base, from its final DEF

PIN_ORDER_DEF ?= $(FINAL_DIR)/bnr.def
PIN_ORDER_SOURCE ?= the base's final DEF, $(PIN_ORDER_DEF)
PIN_ORDER_TABLE = doc/pin_order.rst

.PHONY: pin-order

pin-order: $(PIN_ORDER_DEF) flow/pin_order.py
	$(PYTHON) flow/pin_order.py $(PIN_ORDER_DEF) --source "$(PIN_ORDER_SOURCE)" --out $(PIN_ORDER_TABLE)
