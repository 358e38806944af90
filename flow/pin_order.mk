# Pin order table of the frozen base, from its final DEF

PIN_ORDER_DEF ?= $(FINAL_DIR)/bnr.def
PIN_ORDER_SOURCE ?= the base's final DEF, $(PIN_ORDER_DEF)
PIN_ORDER_TABLE = doc/pin_order.rst

.PHONY: pin-order

pin-order: $(PIN_ORDER_DEF) flow/pin_order.py
	$(PYTHON) flow/pin_order.py $(PIN_ORDER_DEF) --source "$(PIN_ORDER_SOURCE)" --out $(PIN_ORDER_TABLE)

# The square derivative's pin order, from its final DEF
SQUARE_PIN_ORDER_TABLE = doc/pin_order_square.rst

.PHONY: pin-order-square
pin-order-square: $(SQUARE_FINAL)/bnr.def flow/pin_order.py
	$(PYTHON) flow/pin_order.py $(SQUARE_FINAL)/bnr.def --source "the square derivative's final DEF, $(SQUARE_FINAL)/bnr.def" \
	  --title "Serrana-BNR square derivative pin order" --out $(SQUARE_PIN_ORDER_TABLE)

# Revision T's pin order, from its final DEF: the base's with the three self-test pins
MBIST_PIN_ORDER_TABLE = doc/pin_order_mbist.rst

.PHONY: pin-order-mbist
pin-order-mbist: $(MBIST_FINAL)/bnr.def flow/pin_order.py
	$(PYTHON) flow/pin_order.py $(MBIST_FINAL)/bnr.def --source "revision T's final DEF, $(MBIST_FINAL)/bnr.def" \
	  --title "Serrana-BNR revision T pin order" --out $(MBIST_PIN_ORDER_TABLE)
