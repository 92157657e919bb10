# MODEL CHECKING
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_OUT     ?= build/model

# RUNS
# Each run names its model, the constants it overrides and what it must
# report: pass, or the text of the counterexample that a rejected rule gives.
model_runs :=

model_runs += msg
msg.model  := sched_msg
msg.set    :=
msg.expect := pass

model_runs       += msg_two_ports
msg_two_ports.model  := sched_msg
msg_two_ports.set    := PORTS=2 ROWS=4
msg_two_ports.expect := pass

model_runs          += msg_picture_counts
msg_picture_counts.model  := sched_msg
msg_picture_counts.set    := PORTS=2 ROWS=4 LAG_MAX=1 VARIANT=1
msg_picture_counts.expect := deblocked-above read of wrong row

model_runs          += msg_advance_at_drain
msg_advance_at_drain.model  := sched_msg
msg_advance_at_drain.set    := PORTS=2 ROWS=4 VARIANT=2
msg_advance_at_drain.expect := deblocked-above read before any write

model_runs            += msg_barrier_at_write
msg_barrier_at_write.model  := sched_msg
msg_barrier_at_write.set    := PORTS=2 ROWS=4 VARIANT=3
msg_barrier_at_write.expect := row counter short at picture end

model_runs          += msg_lag_off_by_one
msg_lag_off_by_one.model  := sched_msg
msg_lag_off_by_one.set    := PORTS=2 ROWS=4 VARIANT=4
msg_lag_off_by_one.expect := deblocked-above read before any write

model_runs              += msg_last_row_not_held
msg_last_row_not_held.model  := sched_msg
msg_last_row_not_held.set    := PORTS=2 ROWS=4 VARIANT=5
msg_last_row_not_held.expect := row counter claims only finished CTUs

model_runs             += msg_drained_row_picked
msg_drained_row_picked.model  := sched_msg
msg_drained_row_picked.set    := PORTS=2 ROWS=4 VARIANT=6
msg_drained_row_picked.expect := header from another row

model_runs              += msg_write_input_window
msg_write_input_window.model  := sched_msg
msg_write_input_window.set    := PORTS=2 ROWS=4 VARIANT=7
msg_write_input_window.expect := deblocked-above data overwritten before read

model_runs           += msg_no_left_register
msg_no_left_register.model  := sched_msg
msg_no_left_register.set    := PORTS=2 ROWS=4 VARIANT=8
msg_no_left_register.expect := deblocked-above read of wrong row

model_runs  += pipe
pipe.model  := sched_pipe
pipe.set    :=
pipe.expect := pass

model_runs        += pipe_short_paths
pipe_short_paths.model  := sched_pipe
pipe_short_paths.set    := PORTS=2 ROWS=4 BEATS=4 WRITE_TAP=2 WRITE_DELAY=2 OUTPUT=4
pipe_short_paths.expect := pass

model_runs          += pipe_received_index
pipe_received_index.model  := sched_pipe
pipe_received_index.set    := PORTS=2 ROWS=3 WRITE_TAP=2 WRITE_DELAY=2 OUTPUT=4 VARIANT=1
pipe_received_index.expect := header from another row

model_runs            += pipe_count_at_write_port
pipe_count_at_write_port.model  := sched_pipe
pipe_count_at_write_port.set    := PORTS=2 ROWS=3 WRITE_TAP=2 WRITE_DELAY=2 OUTPUT=4 VARIANT=2
pipe_count_at_write_port.expect := completed never ahead of the SRAM

model_runs           += pipe_no_grant_mask
pipe_no_grant_mask.model  := sched_pipe
pipe_no_grant_mask.set    := PORTS=2 ROWS=3 WRITE_TAP=2 WRITE_DELAY=2 OUTPUT=4 VARIANT=3
pipe_no_grant_mask.expect := granted port has no header

model_runs        += pipe_slow_pulse
pipe_slow_pulse.model  := sched_pipe
pipe_slow_pulse.set    := PORTS=2 ROWS=3 RECEIVE_DELAY=5 WRITE_TAP=1 WRITE_DELAY=2 OUTPUT=4
pipe_slow_pulse.expect := row changes with a last-beat pulse in flight

model_runs       += pipe_slow_read
pipe_slow_read.model  := sched_pipe
pipe_slow_read.set    := PORTS=2 ROWS=3 READ_DELAY=8 WRITE_TAP=1 WRITE_DELAY=2 OUTPUT=4
pipe_slow_read.expect := line-store data overwritten before read

# TARGETS
model_targets := $(addprefix model-,$(model_runs))

.PHONY: model $(model_targets)
.NOTPARALLEL: model

model: $(model_targets)
	@echo "model: $(words $(model_runs)) runs as expected"

$(MODEL_OUT):
	mkdir -p $@

# Every override is checked to have matched, so that a renamed constant
# cannot leave a run silently at its default size. Counterexample runs use
# one thread, which makes their traces the same from run to run.
$(model_targets): model-%: | $(MODEL_OUT)
	@command -v $(RUMUR) >/dev/null || { echo "model-$*: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@sed -e '' $(foreach kv,$($*.set),-e 's/^\(  $(firstword $(subst =, ,$(kv))) *:\) *[0-9]*;/\1 $(lastword $(subst =, ,$(kv)));/') \
	  model/$($*.model).m > $(MODEL_OUT)/$*.m
	@for kv in $($*.set); do \
	  grep -q "^  $${kv%%=*} *: $${kv#*=};" $(MODEL_OUT)/$*.m || { echo "model-$*: constant $${kv%%=*} not found"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(if $(filter pass,$($*.expect)),$(MODEL_THREADS),1) \
	  --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.log | cut -d' ' -f1); \
	if [ $$status -eq 124 ]; then \
	  echo "model-$*: FAIL, over $(MODEL_LIMIT) s"; exit 1; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "model-$*: pass, $$states states, $$seconds s"; \
	  else \
	    echo "model-$*: FAIL, see $(MODEL_OUT)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$($*.expect)' $(MODEL_OUT)/$*.log; then \
	  echo "model-$*: counterexample as expected ($($*.expect)), $$states states, $$seconds s"; \
	else \
	  echo "model-$*: FAIL, expected the counterexample '$($*.expect)', see $(MODEL_OUT)/$*.log"; exit 1; \
	fi
