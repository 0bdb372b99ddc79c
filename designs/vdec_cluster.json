../design.json