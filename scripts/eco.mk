SIGNOFF ?= signoff
ECO_BUILD ?= build/checks/eco_count
ECO_THREADS ?= 4
ECO_LIMIT_PCT = 4
ECO_OPENROAD = openroad -no_init -exit -threads $(ECO_THREADS)

.PHONY: eco-lock eco-count eco133-count eco-count-bad

# locked limits of the ECO revisions
# With no lock beside the checkout the lock check is not applicable, and a run
# of it alone then judges nothing and fails, so each configuration's design
# check runs with it.
eco-lock:
	$(SIGNOFF) run signoff/sarp_slice_eco.toml --only lock,design --out build/signoff/eco-lock
	$(SIGNOFF) run signoff/sarp_slice_eco133.toml --only lock,design --out build/signoff/eco133-lock

# changed instances of an ECO database against the routed base
eco-count: ECO_COUNT_RESULTS = $(ECO_RESULTS)
eco133-count: ECO_COUNT_RESULTS = $(eco133_RESULTS)
eco-count eco133-count:
	test -f $(FLOW_RESULTS)/6_final.odb
	test -f $(ECO_COUNT_RESULTS)/6_final.odb
	ECO_BASE_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_ODB=$(abspath $(ECO_COUNT_RESULTS)/6_final.odb) \
	  ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) $(ECO_OPENROAD) scripts/eco_count.tcl

# count of a damaged copy of the base, which must fail
# The copy has ECO_BAD_SHARE_PCT of the base's instances changed in each of
# five ways (resized, buffered, pins swapped, moved, removed). The sum is over
# the limit and any four of them are under it, so a kind that the count
# misses lets the copy pass. Only a FAIL verdict counts as caught, because a
# crash also exits non-zero.
ECO_BAD_SHARE_PCT ?= 0.9
define ECO_DAMAGE
read_db $$::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set counted 0
set pools {}
foreach inst [$$block getInsts] {
  set master [$$inst getMaster]
  if {[$$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  incr counted
  dict lappend pools [$$master getName] $$inst
}
set share [expr {int(ceil($$::env(ECO_BAD_SHARE_PCT) * $$counted / 100.0))}]
set nand2 [dict get $$pools sg13g2_nand2_1]
puts "damaging $$share instances of $$counted in each of five ways"

# resized
foreach inst [lrange $$nand2 0 $$share-1] {
  $$inst swapMaster [$$db findMaster sg13g2_nand2_2]
}

# pins swapped
set swapped 0
foreach inst [lrange $$nand2 $$share end] {
  set a [$$inst findITerm A]
  set b [$$inst findITerm B]
  set net_a [$$a getNet]
  set net_b [$$b getNet]
  if {$$net_a eq "NULL" || $$net_b eq "NULL" || $$net_a eq $$net_b} continue
  $$a disconnect
  $$b disconnect
  $$a connect $$net_b
  $$b connect $$net_a
  if {[incr swapped] == $$share} break
}

# moved by one cell width
foreach inst [lrange [dict get $$pools sg13g2_o21ai_1] 0 $$share-1] {
  lassign [$$inst getLocation] x y
  $$inst setLocation [expr {$$x + [[$$inst getMaster] getWidth]}] $$y
}

# removed
foreach inst [lrange [dict get $$pools sg13g2_a21oi_1] 0 $$share-1] {
  odb::dbInst_destroy $$inst
}

# buffer in front of input A
set buffer [$$db findMaster sg13g2_buf_1]
set index 0
foreach inst [lrange [dict get $$pools sg13g2_xnor2_1] 0 $$share-1] {
  set sink [$$inst findITerm A]
  set net [$$sink getNet]
  set added [odb::dbInst_create $$block $$buffer eco_bad_buffer_$$index]
  set fresh [odb::dbNet_create $$block eco_bad_net_$$index]
  $$sink disconnect
  $$sink connect $$fresh
  [$$added findITerm A] connect $$net
  [$$added findITerm X] connect $$fresh
  $$added setLocation {*}[$$inst getLocation]
  $$added setPlacementStatus PLACED
  incr index
}

write_db $$::env(ECO_BAD_ODB)
endef

eco-count-bad: export ECO_DAMAGE_TCL = $(ECO_DAMAGE)
eco-count-bad:
	test -f $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)
	printf '%s\n' "$$ECO_DAMAGE_TCL" > $(ECO_BUILD)/damage.tcl
	ECO_BASE_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_BAD_ODB=$(abspath $(ECO_BUILD)/bad.odb) \
	  ECO_BAD_SHARE_PCT=$(ECO_BAD_SHARE_PCT) $(ECO_OPENROAD) $(ECO_BUILD)/damage.tcl
	if ECO_BASE_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_ODB=$(abspath $(ECO_BUILD)/bad.odb) \
	    ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) $(ECO_OPENROAD) scripts/eco_count.tcl > $(ECO_BUILD)/count.log 2>&1; then \
	  cat $(ECO_BUILD)/count.log; echo "eco_count.tcl passed a copy with too many changes"; exit 1; \
	fi
	cat $(ECO_BUILD)/count.log
	grep -q "^ECO COUNT FAIL" $(ECO_BUILD)/count.log
