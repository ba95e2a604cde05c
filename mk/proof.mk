# ==============================================================================
# proof.mk
# Equivalence proof of the bank slice against the release
# ==============================================================================

PROOF_DIR       ?= build/proof
PROOF_CANDIDATE ?= rtl/csa_bank_slice.sv
PROOF_REFERENCE := proof/reference/csa_bank_slice.sv
PROOF_RELEASE   := cd19407
PROOF_TIMEOUT   ?= 1800
PROOF_JOBS      ?= 4

# EQY matches registers by name and takes an added register as free, so it
# fails the partitions that read one. Such a candidate is proved by the SBY
# miter alone with PROOF_EQY=0, once the failing partitions are seen to be
# those that read the new registers.
PROOF_EQY ?= 1

.PHONY: proof proof-faults proof-reference proof-reference-check

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The released slice with its module renamed, so that it reads into one
# design with the candidate
proof_reference = git show $(PROOF_RELEASE):rtl/csa_bank_slice.sv | \
  sed -e '4G' \
      -e '4a // Written by make proof-reference from rtl/csa_bank_slice.sv at commit' \
      -e '4a // $(PROOF_RELEASE), with the module renamed. Reference of the slice' \
      -e '4a // equivalence proof, never edited by hand.' \
      -e 's/^module csa_bank_slice \#(/module csa_bank_slice_reference \#(/'

proof-reference:
	$(proof_reference) > $(PROOF_REFERENCE)

proof-reference-check:
	@mkdir -p $(dir $(PROOF_DIR))
	@$(proof_reference) > $(PROOF_DIR).reference.sv || \
	  { echo "PROOF FAIL  release $(PROOF_RELEASE) not readable from git"; exit 1; }
	@cmp -s $(PROOF_DIR).reference.sv $(PROOF_REFERENCE) || \
	  { echo "PROOF FAIL  $(PROOF_REFERENCE) differs from the slice of release $(PROOF_RELEASE)"; exit 1; }

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

proof: proof-reference-check
	@PROOF_TIMEOUT=$(PROOF_TIMEOUT) PROOF_EQY=$(PROOF_EQY) PROOF_JOBS=$(PROOF_JOBS) \
	  bash scripts/proof_slice.sh $(PROOF_CANDIDATE) $(PROOF_REFERENCE) $(PROOF_DIR)

proof-faults:
	bash tests/proof/run.sh
