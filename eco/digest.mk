# included after eco/eco.mk, whose ECO database it reads
BASE_DEF ?= $(ECO_DEF)
BASE_GDS ?= $(ECO_GDS)
BASE_DIGEST ?= $(ECO_DIR)/b0_base.digest
BASE_DIGEST_REF ?= eco/b0_base.digest
BASE_SELFTEST := $(BUILD)/eco_checks/base_digest

base_digest = $(KLAYOUT_PYTHON) scripts/base_digest.py --tech $(KIT_LYT) $(1) $(2) $(3)

# exits 1 with the differing lines when the digest $(1) is not the reference $(2)
base_digest_compare = cmp -s $(1) $(2) || { echo "base-digest-check: the base in $(1) differs from $(2)"; \
  diff $(2) $(1) | head -20; exit 1; }

.PHONY: base-digest base-digest-check base-digest-selftest

# the digest is always made again, because its inputs can be named on the command line
base-digest: $(BASE_DEF) $(BASE_GDS)
	@mkdir -p $(dir $(BASE_DIGEST))
	$(call base_digest,$(BASE_DEF),$(BASE_GDS),$(BASE_DIGEST))

base-digest-check: base-digest
	@test -f $(BASE_DIGEST_REF) || { \
	  echo "base-digest-check: $(BASE_DIGEST_REF) is missing, so the base cannot be compared"; exit 1; }
	@$(call base_digest_compare,$(BASE_DIGEST),$(BASE_DIGEST_REF))
	@echo "base-digest-check: the base of $(BASE_DEF) and $(BASE_GDS) matches $(BASE_DIGEST_REF)"

# faulty copies of the database are made in the build folder. the clean case (the GDS written
# back unchanged) must compare equal, a moved and a swapped cell must differ in both the
# placement and the geometry, and a cut DEF must stop the digest without output
base-digest-selftest: $(BASE_DEF) $(BASE_GDS)
	@rm -rf $(BASE_SELFTEST)
	@mkdir -p $(BASE_SELFTEST)
	$(KLAYOUT_PYTHON) tests/cases/base_digest_faults.py $(BASE_DEF) $(BASE_GDS) $(BASE_SELFTEST) $(KIT_CELL_LEFS)
	$(call base_digest,$(BASE_DEF),$(BASE_GDS),$(BASE_SELFTEST)/reference.digest)
	@failed=0; \
	for item in clean:$(BASE_DEF):0 moved:$(BASE_SELFTEST)/moved.def:1 swapped:$(BASE_SELFTEST)/swapped.def:1; do \
	  IFS=: read -r case def expected <<< "$$item"; \
	  digest=$(BASE_SELFTEST)/$$case.digest; \
	  log=$(BASE_SELFTEST)/$$case.log; \
	  status=0; \
	  { $(call base_digest,$$def,$(BASE_SELFTEST)/$$case.gds,$$digest) && \
	    ( $(call base_digest_compare,$$digest,$(BASE_SELFTEST)/reference.digest) ); } > $$log 2>&1 || status=$$?; \
	  changed=$$(diff $(BASE_SELFTEST)/reference.digest $$digest | sed -n 's/^> \(.*\) sha256 .*/\1/p' \
	    | paste -sd, -) || true; \
	  message=$$(grep -E '^(base-digest-check|base_digest):' $$log | tail -n 1) || true; \
	  echo "$$case: status $$status (expected $$expected), changed: $${changed:-nothing}, $$message"; \
	  if [ $$status -ne $$expected ] || [ ! -s $$digest ]; then failed=1; fi; \
	  if [ $$expected -eq 1 ] && [ "$$changed" != "placement,base geometry" ]; then failed=1; fi; \
	done; \
	status=0; \
	$(call base_digest,$(BASE_SELFTEST)/truncated.def,$(BASE_GDS),$(BASE_SELFTEST)/truncated.digest) \
	  > $(BASE_SELFTEST)/truncated.log 2>&1 || status=$$?; \
	echo "truncated: status $$status (expected 1), $$(tail -n 1 $(BASE_SELFTEST)/truncated.log)"; \
	if [ $$status -ne 1 ] || [ -e $(BASE_SELFTEST)/truncated.digest ]; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "base-digest-selftest: a case gave the wrong result"; exit 1; fi
	@echo "base-digest-selftest: the clean case compares equal, and every changed base is refused"
