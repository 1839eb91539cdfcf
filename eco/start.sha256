9f023cccda73caac538549bb54b8cbaeffb63b87943b49306b051ba079f9e30e  build/vandalia_edc/9_final.odb
6dcfea0e3df790300fcb8bc74bcc582f9eea3d9c7e3810279df9d9870ec1fafc  build/vandalia_edc/1_synth.v
