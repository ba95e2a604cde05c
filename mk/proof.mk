# ==============================================================================
# proof.mk
# Equivalence proof of the bank slice against the release
# ==============================================================================

PROOF_DIR       ?= build/proof
PROOF_REFERENCE := proof/reference/csa_bank_slice.sv
PROOF_RELEASE   := cd19407

.PHONY: proof-reference proof-reference-check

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
	@mkdir -p $(PROOF_DIR)
	@$(proof_reference) > $(PROOF_DIR).reference.sv || \
	  { echo "PROOF FAIL  release $(PROOF_RELEASE) not readable from git"; exit 1; }
	@cmp -s $(PROOF_DIR).reference.sv $(PROOF_REFERENCE) || \
	  { echo "PROOF FAIL  $(PROOF_REFERENCE) differs from the slice of release $(PROOF_RELEASE)"; exit 1; }
