# included after eco/eco.mk, whose ECO database it reads
A0_DEF ?= $(ECO_DEF)
A0_GDS ?= $(ECO_GDS)
A0_DIGEST ?= $(ECO_DIR)/a0_base.digest
A0_DIGEST_REF ?= eco/a0_base.digest
A0_SELFTEST := $(BUILD)/eco_checks/a0_digest

base_digest = $(KLAYOUT_PYTHON) scripts/base_digest.py --tech $(KIT_LYT) $(1) $(2) $(3)

# exits 1 with the differing lines when the digest $(1) is not the reference $(2)
a0_digest_compare = cmp -s $(1) $(2) || { echo "a0-digest-check: the base in $(1) differs from $(2)"; \
  diff $(2) $(1) | head -20; exit 1; }

.PHONY: a0-digest a0-digest-check a0-digest-selftest

# the digest is always made again, because its inputs can be named on the command line
a0-digest: $(A0_DEF) $(A0_GDS)
	@mkdir -p $(dir $(A0_DIGEST))
	$(call base_digest,$(A0_DEF),$(A0_GDS),$(A0_DIGEST))

a0-digest-check: a0-digest
	@test -f $(A0_DIGEST_REF) || { \
	  echo "a0-digest-check: $(A0_DIGEST_REF) is missing, so A0's base cannot be compared"; exit 1; }
	@$(call a0_digest_compare,$(A0_DIGEST),$(A0_DIGEST_REF))
	@echo "a0-digest-check: the base of $(A0_DEF) and $(A0_GDS) matches $(A0_DIGEST_REF)"

# faulty copies of the database are made in the build folder. the clean case (the GDS written
# back unchanged) must compare equal, a moved and a swapped cell must differ in both the
# placement and the geometry, and a cut DEF must stop the digest without output
a0-digest-selftest: $(A0_DEF) $(A0_GDS)
	@rm -rf $(A0_SELFTEST)
	@mkdir -p $(A0_SELFTEST)
	$(KLAYOUT_PYTHON) tests/cases/base_digest_faults.py $(A0_DEF) $(A0_GDS) $(A0_SELFTEST) $(KIT_CELL_LEFS)
	$(call base_digest,$(A0_DEF),$(A0_GDS),$(A0_SELFTEST)/reference.digest)
	@failed=0; \
	for item in clean:$(A0_DEF):0 moved:$(A0_SELFTEST)/moved.def:1 swapped:$(A0_SELFTEST)/swapped.def:1; do \
	  IFS=: read -r case def expected <<< "$$item"; \
	  digest=$(A0_SELFTEST)/$$case.digest; \
	  log=$(A0_SELFTEST)/$$case.log; \
	  status=0; \
	  { $(call base_digest,$$def,$(A0_SELFTEST)/$$case.gds,$$digest) && \
	    ( $(call a0_digest_compare,$$digest,$(A0_SELFTEST)/reference.digest) ); } > $$log 2>&1 || status=$$?; \
	  changed=$$(diff $(A0_SELFTEST)/reference.digest $$digest | sed -n 's/^> \(.*\) sha256 .*/\1/p' \
	    | paste -sd, -) || true; \
	  message=$$(grep -E '^(a0-digest-check|base_digest):' $$log | tail -n 1) || true; \
	  echo "$$case: status $$status (expected $$expected), changed: $${changed:-nothing}, $$message"; \
	  if [ $$status -ne $$expected ] || [ ! -s $$digest ]; then failed=1; fi; \
	  if [ $$expected -eq 1 ] && [ "$$changed" != "placement,base geometry" ]; then failed=1; fi; \
	done; \
	status=0; \
	$(call base_digest,$(A0_SELFTEST)/truncated.def,$(A0_GDS),$(A0_SELFTEST)/truncated.digest) \
	  > $(A0_SELFTEST)/truncated.log 2>&1 || status=$$?; \
	echo "truncated: status $$status (expected 1), $$(tail -n 1 $(A0_SELFTEST)/truncated.log)"; \
	if [ $$status -ne 1 ] || [ -e $(A0_SELFTEST)/truncated.digest ]; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "a0-digest-selftest: a case gave the wrong result"; exit 1; fi
	@echo "a0-digest-selftest: the clean case compares equal, and every changed base is refused"
