# Targets of the product environment check (scripts/product_env.py),
# read after the Makefile: the environment that a product's recipes see,
# and the same from a make started by this one with another product's
# variables (PRODUCT_ENV_CHILD)

.PHONY: product-env-print product-env-child

product-env-print:
	@$(PYTHON) -c 'import json, os; print("product-env-print: " + json.dumps(dict(os.environ), sort_keys=True))'

product-env-child:
	@$(MAKE) --no-print-directory $(foreach makefile,$(PRODUCT_ENV_MAKEFILES),-f $(makefile)) $(PRODUCT_ENV_CHILD) \
	  product-env-print
