# Protocol models, run outside continuous integration

.PHONY: model

model:
	model/murphi/run.sh
