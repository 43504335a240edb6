# Murphi model runs

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_SOURCE := model
MODEL_BUILD := build/model

# One case a line: name, model, constant settings, expected result. A result
# of "pass" needs a clean run. Any other result is a line that the run's
# counterexample must contain, so every fault switch is seen to trip its check.
define model_cases
voq_store|voq_store||pass
voq_store_wide|voq_store|VOQ_COUNT=3 ENTRY_COUNT=4 TAG_COUNT=3|pass
voq_store_second_cache|voq_store|SECOND_CACHE=true|pass
voq_store_second_cache_wide|voq_store|SECOND_CACHE=true VOQ_COUNT=3 ENTRY_COUNT=4 TAG_COUNT=3|pass
voq_store_no_bypass|voq_store|NO_BYPASS=true|read of undefined value in before.next[picked]
voq_store_free_at_pick|voq_store|FREE_AT_PICK=true FREE_LIST_FLOW=true|store read and written at one address at one edge
voq_store_drop_pops|voq_store|DROP_POPS_FREE_LIST=true|invariant "every entry has exactly one owner" failed
voq_store_drop_leak|voq_store|DROP_KEEPS_RESERVATION=true|invariant "reservations match the descriptors held" failed
voq_store_drop_leak_hang|voq_store|DROP_KEEPS_RESERVATION=true STATE_INVARIANTS=false|deadlock
voq_store_link_at_head|voq_store|LINK_AT_HEAD=true|invariant "every list holds its descriptors in order" failed
voq_store_flag|voq_store|FLAG_IGNORES_PICK=true|invariant "eligibility flags match the counts" failed
voq_store_flag_port|voq_store|FLAG_IGNORES_PICK=true STATE_INVARIANTS=false|pick of an empty VOQ
voq_store_chase_ignored|voq_store|SECOND_CACHE=true CHASE_IGNORED=true|invariant "every entry has exactly one owner" failed
voq_store_refresh_wins|voq_store|SECOND_CACHE=true REFRESH_WINS=true|within property "second entry is current or being chased"
voq_store_link_at_head_port|voq_store|LINK_AT_HEAD=true STATE_INVARIANTS=false|invariant "dispatched word is the one written for its descriptor" failed
link_credit|link_credit||pass
link_credit_early1|link_credit|LINK_EARLY_EDGES=1|pass
link_credit_early2|link_credit|LINK_EARLY_EDGES=2|pass
link_credit_late3|link_credit|LINK_LATE_EDGES=3|pass
link_credit_wide|link_credit|BUFFERS=3 RESET_EDGES=4|pass
link_credit_late4|link_credit|LINK_LATE_EDGES=4|packet arrives at a link in reset
link_credit_flag|link_credit|FLAG_IGNORES_PICK=true|invariant "eligibility flags match the counters" failed
link_credit_flag_port|link_credit|FLAG_IGNORES_PICK=true STATE_INVARIANTS=false|dispatch at zero credit
link_credit_return_in_reset|link_credit|LINK_RETURNS_IN_RESET=true|invariant "credit is conserved" failed
link_credit_return_in_reset_port|link_credit|LINK_RETURNS_IN_RESET=true STATE_INVARIANTS=false|invariant "no credit return is dropped" failed
link_credit_zero_early2|link_credit|CREDIT_RESET_ZERO=true LINK_EARLY_EDGES=2|invariant "credit is conserved" failed
link_credit_zero_early2_hang|link_credit|CREDIT_RESET_ZERO=true LINK_EARLY_EDGES=2 STATE_INVARIANTS=false|liveness property "every VC gets all its credit back" violated
endef

.PHONY: model
model: export MODEL_CASES = $(model_cases)
model:
	@mkdir -p $(MODEL_BUILD)
	@printf '%s\n' "$$MODEL_CASES" | { \
	  failed=0; \
	  total=0; \
	  while IFS='|' read -r name source settings expected; do \
	    [ -n "$$name" ] || continue; \
	    total=$$((total + 1)); \
	    base=$(MODEL_BUILD)/$$name; \
	    echo "model $$name: generating"; \
	    cp $(MODEL_SOURCE)/$$source.m $$base.m || exit 1; \
	    for setting in $$settings; do \
	      constant=$${setting%%=*}; \
	      value=$${setting#*=}; \
	      sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$base.m; \
	      if ! grep -q "^  $$constant: $$value;" $$base.m; then \
	        echo "model $$name: FAIL, no constant $$constant in $$source.m"; \
	        exit 1; \
	      fi; \
	    done; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	    echo "model $$name: checking"; \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	    status=$$?; \
	    seconds=$$(($$(date +%s) - start)); \
	    states=$$(grep -oE '^[[:space:]]+[0-9]+ states' $$base.log | tr -d '[:space:]' | sed 's/states$$/ states/'); \
	    if [ $$status -eq 124 ]; then \
	      result="FAIL, over $(MODEL_TIMEOUT) s"; \
	    elif [ -z "$$states" ]; then \
	      result="FAIL, no state count in $$base.log"; \
	    elif [ "$$expected" = pass ]; then \
	      if [ $$status -eq 0 ] && grep -q 'No error found' $$base.log; then \
	        result=pass; \
	      else \
	        result="FAIL, see $$base.log"; \
	      fi; \
	    elif [ $$status -eq 1 ] && grep -qF -- "$$expected" $$base.log; then \
	      result="pass, expected counterexample"; \
	    else \
	      result="FAIL, expected: $$expected"; \
	    fi; \
	    echo "model $$name: $$result ($$states in $$seconds s)"; \
	    case "$$result" in pass*) ;; *) failed=$$((failed + 1)) ;; esac; \
	  done; \
	  if [ $$failed -ne 0 ]; then \
	    echo "model: $$failed of $$total cases failed"; \
	    exit 1; \
	  fi; \
	  echo "model: all $$total cases as expected"; \
	}
