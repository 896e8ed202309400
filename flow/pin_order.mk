# PIN ORDER
# The pin tables of both levels in doc/pin_order.rst, from the routed databases, and the
# hand-off LEFs checked against them. The table is written when the databases pass their
# checks, even if a LEF does not.
PIN_ORDER_TOP ?= build/rxfe/results/asap7/rxfe/base/6_final.odb
PIN_ORDER_PARTITION ?= build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.odb
PIN_ORDER_TOP_LEF ?= build/handoff/rxfe/rxfe.lef
PIN_ORDER_PARTITION_LEF ?= build/handoff/rxfe_trib/rxfe_trib.lef
PIN_ORDER_DOC ?= doc/pin_order.rst

.PHONY: pin-order
pin-order:
	openroad -python -no_splash -exit scripts/pin_order.py \
	  --top $(PIN_ORDER_TOP) --partition $(PIN_ORDER_PARTITION) \
	  --top-lef $(PIN_ORDER_TOP_LEF) --partition-lef $(PIN_ORDER_PARTITION_LEF) \
	  --out $(PIN_ORDER_DOC)
