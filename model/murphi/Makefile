# Model checks of the message bus

here := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(abspath $(here)/../../build/murphi)
export MURPHI_BUILD

run := $(here)/run_check.sh
bus := $(here)/message_bus.m
five_nodes := NODES=5 POP_CHOICES=32

checks := four_nodes three_nodes_liveness five_nodes_idle_start five_nodes_end_targets \
          five_nodes_depth_4 four_nodes_send_order five_nodes_send_order three_nodes_short_hold \
          three_nodes_short_hold_outbox

.PHONY: all $(checks)
.NOTPARALLEL:

all: $(checks)

# Every property
four_nodes:
	$(run) $(bus) $@ pass

three_nodes_liveness:
	$(run) $(bus) $@ pass NODES=3 POP_CHOICES=8 CHECK_LIVENESS=true

# The full five-node space takes far longer than five minutes, so it is cut
# down in two ways. Here every SEND is issued on an idle bus, so SENDs never
# overlap and no buffer holds an entry at issue.
five_nodes_idle_start:
	$(run) $(bus) $@ pass $(five_nodes) ISSUE_ON_IDLE_BUS=true

# Here SENDs overlap, but a message goes only to an end node or to its own
# node, and the drain pops every buffer or none in a cycle.
five_nodes_end_targets:
	$(run) $(bus) $@ pass $(five_nodes) DRAIN_TOGETHER=true END_TARGETS_ONLY=true SEND_ORDER_CHECK=0

# Counterexamples, searched with one thread for the shortest trace
five_nodes_depth_4:
	MURPHI_THREADS=1 $(run) $(bus) $@ "receive buffer overflow" $(five_nodes) BUFFER_DEPTH=4 SEND_ORDER_CHECK=0

four_nodes_send_order:
	MURPHI_THREADS=1 $(run) $(bus) $@ "later SEND written ahead of an earlier one" SEND_ORDER_CHECK=2

five_nodes_send_order:
	MURPHI_THREADS=1 $(run) $(bus) $@ "later SEND written in an earlier cycle than an earlier one" \
	    $(five_nodes) DRAIN_TOGETHER=true END_TARGETS_ONLY=true

# A SEND record of D and X only, without X+1
three_nodes_short_hold:
	MURPHI_THREADS=1 $(run) $(bus) $@ "global pending low while the bus is in use" \
	    NODES=3 POP_CHOICES=8 ISSUE_HOLD=2 SEND_ORDER_CHECK=0

three_nodes_short_hold_outbox:
	MURPHI_THREADS=1 $(run) $(bus) $@ "outbox loaded while it still holds a message" \
	    NODES=3 POP_CHOICES=8 ISSUE_HOLD=2 SEND_ORDER_CHECK=0 CHECK_PENDING_FLAG=false
