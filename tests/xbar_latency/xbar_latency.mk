XBAR_LATENCY_RTL   ?= rtl
XBAR_LATENCY_BUILD ?= build/xbar_latency

XBAR_LATENCY_SOURCES = \
  $(XBAR_LATENCY_RTL)/stripe_jump.v \
  $(XBAR_LATENCY_RTL)/stripe_xbar_port.v \
  $(XBAR_LATENCY_RTL)/wse_xbar.v \
  tests/xbar_latency/pointer_memory_model.sv \
  tests/xbar_latency/xbar_latency_tb.sv

.PHONY: xbar_latency
xbar_latency:
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module xbar_latency_tb -Mdir $(XBAR_LATENCY_BUILD) -o xbar_latency_tb $(XBAR_LATENCY_SOURCES)
	$(XBAR_LATENCY_BUILD)/xbar_latency_tb
