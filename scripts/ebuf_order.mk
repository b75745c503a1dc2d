# -----------------------------------------------------------------------------
# ebuf_order.mk : bench runs with the read-side reset one cycle late
# -----------------------------------------------------------------------------

.PHONY: ebuf-order

ebuf-order:
	scripts/ebuf_order_sim.sh
