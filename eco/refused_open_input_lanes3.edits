# A change to the derivative that the stage must refuse
# The gate's second input leaves its net and goes nowhere, so the input of _104026_ is left open.
disconnect _104026_ B
